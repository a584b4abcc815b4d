.. written by tests/run_tables.py lane-skew from build/flow/results/sky130hd/iex/base/6_final.odb at commit 2fc4aeb

Lane skew
=========

The tables give the capture delay of every west lane and the switching time of every east lane against tx_clk, on both
rx_clk edges, at the slow, typical and fast corners. `make lane-skew` measured them with flow/lane_skew.tcl on
build/flow/results/sky130hd/iex/base/6_final.odb (extracted parasitics), one corner per session. The specification
allows the capture delays of the west lanes to differ by at most 0.8 ns at any corner, and every east lane to switch
within 0.6 ns of the tx_clk edge at the pins at every corner.

Every lane is within the limits at every corner and on both edges.

.. list-table:: Spread of the west capture delays and east extremes (ns)
   :header-rows: 1

   * - Corner
     - West rising, late
     - West rising, early
     - West falling, late
     - West falling, early
     - West both edges, late
     - West both edges, early
     - East latest
     - East earliest
     - Within limits
   * - ss_100C_1v60
     - 0.028
     - 0.045
     - 0.035
     - 0.053
     - 0.330
     - 0.378
     - +0.300
     - -0.454
     - yes
   * - tt_025C_1v80
     - 0.018
     - 0.026
     - 0.021
     - 0.030
     - 0.203
     - 0.231
     - +0.152
     - -0.264
     - yes
   * - ff_n40C_1v95
     - 0.013
     - 0.017
     - 0.015
     - 0.019
     - 0.118
     - 0.135
     - +0.087
     - -0.174
     - yes

Method
------

A west lane's capture delay is its data delay from the pin to the capture flop's D minus the rx_clk delay from the
rx_clk pin to the flop's CLK, both from the edge at the pins and with the constraints' driving cell. Late is the late
data delay minus the early clock delay, and early is the early data delay minus the late clock delay. The spread is
taken over the 13 lanes for late and early values separately, on each edge and over both edges together, since the AFE
trims one phase for both edges.

An east lane's offset is its switching time at the pin minus the tx_clk edge at its pin, both launched by the same
rx_clk edge. Late is the late lane minus the early tx_clk, and early is the early lane minus the late tx_clk, with the
common clock path credited. Each value is the worse of the lane's rise and fall at the pin.

Corner ss_100C_1v60
-------------------

tx_clk rises 4.813 to 5.337 ns and falls 4.906 to 5.448 ns after rx_clk at its pin.

.. list-table:: West capture delays, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.448
     - -0.655
     - -0.747
     - -0.985
   * - rx_data[1]
     - -0.467
     - -0.691
     - -0.769
     - -1.023
   * - rx_data[2]
     - -0.469
     - -0.694
     - -0.772
     - -1.027
   * - rx_data[3]
     - -0.469
     - -0.693
     - -0.770
     - -1.025
   * - rx_data[4]
     - -0.468
     - -0.692
     - -0.770
     - -1.025
   * - rx_data[5]
     - -0.463
     - -0.687
     - -0.764
     - -1.018
   * - rx_data[6]
     - -0.442
     - -0.649
     - -0.737
     - -0.974
   * - rx_data[7]
     - -0.467
     - -0.692
     - -0.768
     - -1.022
   * - rx_data[8]
     - -0.466
     - -0.689
     - -0.762
     - -1.015
   * - rx_data[9]
     - -0.465
     - -0.689
     - -0.766
     - -1.019
   * - rx_data[10]
     - -0.470
     - -0.694
     - -0.765
     - -1.019
   * - rx_data[11]
     - -0.469
     - -0.693
     - -0.769
     - -1.023
   * - rx_sweep
     - -0.470
     - -0.694
     - -0.766
     - -1.020
   * - Spread
     - 0.028
     - 0.045
     - 0.035
     - 0.053
   * - Within 0.8 ns
     - yes
     - yes
     - yes
     - yes

.. list-table:: East lanes against tx_clk, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
     - Within ±0.6 ns
   * - tx_data[0]
     - -0.027
     - -0.454
     - +0.166
     - -0.235
     - yes
   * - tx_data[1]
     - +0.019
     - -0.418
     - +0.208
     - -0.219
     - yes
   * - tx_data[2]
     - +0.040
     - -0.409
     - +0.206
     - -0.212
     - yes
   * - tx_data[3]
     - +0.028
     - -0.382
     - +0.228
     - -0.218
     - yes
   * - tx_data[4]
     - +0.090
     - -0.359
     - +0.300
     - -0.173
     - yes
   * - tx_data[5]
     - +0.050
     - -0.373
     - +0.237
     - -0.211
     - yes
   * - tx_data[6]
     - +0.035
     - -0.418
     - +0.211
     - -0.199
     - yes
   * - tx_data[7]
     - +0.017
     - -0.394
     - +0.209
     - -0.232
     - yes
   * - tx_data[8]
     - +0.062
     - -0.374
     - +0.236
     - -0.227
     - yes
   * - tx_data[9]
     - +0.081
     - -0.342
     - +0.234
     - -0.211
     - yes
   * - tx_data[10]
     - +0.108
     - -0.348
     - +0.296
     - -0.183
     - yes
   * - tx_data[11]
     - +0.121
     - -0.310
     - +0.195
     - -0.248
     - yes
   * - tx_data[12]
     - +0.174
     - -0.275
     - +0.260
     - -0.193
     - yes
   * - tx_data[13]
     - +0.072
     - -0.360
     - +0.262
     - -0.194
     - yes
   * - tx_data[14]
     - +0.079
     - -0.398
     - +0.159
     - -0.240
     - yes
   * - tx_data[15]
     - -0.018
     - -0.404
     - +0.149
     - -0.286
     - yes
   * - tx_frame
     - -0.011
     - -0.441
     - +0.198
     - -0.210
     - yes

Corner tt_025C_1v80
-------------------

tx_clk rises 2.624 to 2.909 ns and falls 2.700 to 3.000 ns after rx_clk at its pin.

.. list-table:: West capture delays, tt_025C_1v80 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.237
     - -0.350
     - -0.421
     - -0.553
   * - rx_data[1]
     - -0.248
     - -0.369
     - -0.433
     - -0.573
   * - rx_data[2]
     - -0.249
     - -0.370
     - -0.435
     - -0.576
   * - rx_data[3]
     - -0.249
     - -0.369
     - -0.434
     - -0.574
   * - rx_data[4]
     - -0.248
     - -0.368
     - -0.434
     - -0.574
   * - rx_data[5]
     - -0.245
     - -0.365
     - -0.430
     - -0.569
   * - rx_data[6]
     - -0.232
     - -0.345
     - -0.414
     - -0.546
   * - rx_data[7]
     - -0.248
     - -0.368
     - -0.432
     - -0.572
   * - rx_data[8]
     - -0.247
     - -0.367
     - -0.429
     - -0.568
   * - rx_data[9]
     - -0.247
     - -0.367
     - -0.431
     - -0.571
   * - rx_data[10]
     - -0.249
     - -0.370
     - -0.431
     - -0.571
   * - rx_data[11]
     - -0.249
     - -0.369
     - -0.433
     - -0.573
   * - rx_sweep
     - -0.250
     - -0.371
     - -0.432
     - -0.572
   * - Spread
     - 0.018
     - 0.026
     - 0.021
     - 0.030
   * - Within 0.8 ns
     - yes
     - yes
     - yes
     - yes

.. list-table:: East lanes against tx_clk, tt_025C_1v80 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
     - Within ±0.6 ns
   * - tx_data[0]
     - -0.036
     - -0.264
     - +0.087
     - -0.134
     - yes
   * - tx_data[1]
     - -0.012
     - -0.253
     - +0.109
     - -0.125
     - yes
   * - tx_data[2]
     - -0.003
     - -0.238
     - +0.108
     - -0.122
     - yes
   * - tx_data[3]
     - -0.008
     - -0.234
     - +0.116
     - -0.129
     - yes
   * - tx_data[4]
     - +0.020
     - -0.223
     - +0.152
     - -0.105
     - yes
   * - tx_data[5]
     - -0.001
     - -0.230
     - +0.121
     - -0.125
     - yes
   * - tx_data[6]
     - -0.008
     - -0.237
     - +0.108
     - -0.117
     - yes
   * - tx_data[7]
     - -0.014
     - -0.242
     - +0.106
     - -0.137
     - yes
   * - tx_data[8]
     - +0.005
     - -0.231
     - +0.120
     - -0.132
     - yes
   * - tx_data[9]
     - +0.014
     - -0.216
     - +0.119
     - -0.126
     - yes
   * - tx_data[10]
     - +0.028
     - -0.218
     - +0.150
     - -0.109
     - yes
   * - tx_data[11]
     - +0.036
     - -0.195
     - +0.102
     - -0.143
     - yes
   * - tx_data[12]
     - +0.062
     - -0.174
     - +0.133
     - -0.115
     - yes
   * - tx_data[13]
     - +0.011
     - -0.223
     - +0.134
     - -0.115
     - yes
   * - tx_data[14]
     - +0.015
     - -0.212
     - +0.082
     - -0.137
     - yes
   * - tx_data[15]
     - -0.019
     - -0.244
     - +0.078
     - -0.163
     - yes
   * - tx_frame
     - -0.028
     - -0.259
     - +0.103
     - -0.121
     - yes

Corner ff_n40C_1v95
-------------------

tx_clk rises 1.716 to 1.899 ns and falls 1.763 to 1.965 ns after rx_clk at its pin.

.. list-table:: West capture delays, ff_n40C_1v95 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.162
     - -0.236
     - -0.267
     - -0.353
   * - rx_data[1]
     - -0.171
     - -0.248
     - -0.276
     - -0.365
   * - rx_data[2]
     - -0.171
     - -0.248
     - -0.277
     - -0.367
   * - rx_data[3]
     - -0.171
     - -0.248
     - -0.276
     - -0.366
   * - rx_data[4]
     - -0.170
     - -0.247
     - -0.276
     - -0.365
   * - rx_data[5]
     - -0.168
     - -0.245
     - -0.273
     - -0.362
   * - rx_data[6]
     - -0.159
     - -0.232
     - -0.262
     - -0.348
   * - rx_data[7]
     - -0.170
     - -0.247
     - -0.274
     - -0.364
   * - rx_data[8]
     - -0.170
     - -0.246
     - -0.273
     - -0.362
   * - rx_data[9]
     - -0.170
     - -0.246
     - -0.274
     - -0.363
   * - rx_data[10]
     - -0.171
     - -0.248
     - -0.274
     - -0.363
   * - rx_data[11]
     - -0.171
     - -0.248
     - -0.275
     - -0.365
   * - rx_sweep
     - -0.172
     - -0.249
     - -0.275
     - -0.364
   * - Spread
     - 0.013
     - 0.017
     - 0.015
     - 0.019
   * - Within 0.8 ns
     - yes
     - yes
     - yes
     - yes

.. list-table:: East lanes against tx_clk, ff_n40C_1v95 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
     - Within ±0.6 ns
   * - tx_data[0]
     - -0.029
     - -0.174
     - +0.052
     - -0.092
     - yes
   * - tx_data[1]
     - -0.015
     - -0.168
     - +0.064
     - -0.086
     - yes
   * - tx_data[2]
     - -0.011
     - -0.160
     - +0.063
     - -0.085
     - yes
   * - tx_data[3]
     - -0.003
     - -0.155
     - +0.066
     - -0.090
     - yes
   * - tx_data[4]
     - +0.006
     - -0.147
     - +0.087
     - -0.078
     - yes
   * - tx_data[5]
     - -0.001
     - -0.152
     - +0.069
     - -0.090
     - yes
   * - tx_data[6]
     - -0.014
     - -0.160
     - +0.063
     - -0.082
     - yes
   * - tx_data[7]
     - -0.007
     - -0.159
     - +0.060
     - -0.096
     - yes
   * - tx_data[8]
     - +0.000
     - -0.152
     - +0.068
     - -0.094
     - yes
   * - tx_data[9]
     - +0.005
     - -0.144
     - +0.067
     - -0.091
     - yes
   * - tx_data[10]
     - +0.009
     - -0.144
     - +0.086
     - -0.080
     - yes
   * - tx_data[11]
     - +0.013
     - -0.131
     - +0.058
     - -0.100
     - yes
   * - tx_data[12]
     - +0.026
     - -0.119
     - +0.076
     - -0.084
     - yes
   * - tx_data[13]
     - +0.005
     - -0.147
     - +0.077
     - -0.083
     - yes
   * - tx_data[14]
     - +0.002
     - -0.142
     - +0.049
     - -0.093
     - yes
   * - tx_data[15]
     - -0.009
     - -0.160
     - +0.046
     - -0.105
     - yes
   * - tx_frame
     - -0.024
     - -0.171
     - +0.061
     - -0.084
     - yes
