.. written by tests/run_tables.py lane-skew from build/flow/results/sky130hd/iex/base/6_final.odb at commit 4551ae4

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
     - 0.046
     - 0.034
     - 0.053
     - 0.330
     - 0.379
     - +0.293
     - -0.442
     - yes
   * - tt_025C_1v80
     - 0.018
     - 0.025
     - 0.021
     - 0.030
     - 0.203
     - 0.231
     - +0.151
     - -0.258
     - yes
   * - ff_n40C_1v95
     - 0.013
     - 0.017
     - 0.015
     - 0.019
     - 0.118
     - 0.135
     - +0.087
     - -0.171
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

tx_clk rises 4.673 to 5.183 ns and falls 4.806 to 5.337 ns after rx_clk at its pin.

.. list-table:: West capture delays, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.447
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
     - -0.693
     - -0.772
     - -1.027
   * - rx_data[3]
     - -0.469
     - -0.693
     - -0.770
     - -1.025
   * - rx_data[4]
     - -0.467
     - -0.691
     - -0.770
     - -1.025
   * - rx_data[5]
     - -0.463
     - -0.687
     - -0.764
     - -1.018
   * - rx_data[6]
     - -0.442
     - -0.648
     - -0.738
     - -0.974
   * - rx_data[7]
     - -0.467
     - -0.691
     - -0.768
     - -1.022
   * - rx_data[8]
     - -0.465
     - -0.689
     - -0.762
     - -1.015
   * - rx_data[9]
     - -0.465
     - -0.688
     - -0.765
     - -1.018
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
     - 0.046
     - 0.034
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
     - -0.015
     - -0.442
     - +0.173
     - -0.226
     - yes
   * - tx_data[1]
     - +0.015
     - -0.414
     - +0.200
     - -0.216
     - yes
   * - tx_data[2]
     - +0.041
     - -0.402
     - +0.203
     - -0.211
     - yes
   * - tx_data[3]
     - +0.034
     - -0.372
     - +0.220
     - -0.221
     - yes
   * - tx_data[4]
     - +0.087
     - -0.353
     - +0.293
     - -0.173
     - yes
   * - tx_data[5]
     - +0.053
     - -0.363
     - +0.240
     - -0.203
     - yes
   * - tx_data[6]
     - +0.036
     - -0.411
     - +0.213
     - -0.195
     - yes
   * - tx_data[7]
     - +0.049
     - -0.360
     - +0.214
     - -0.225
     - yes
   * - tx_data[8]
     - +0.053
     - -0.370
     - +0.220
     - -0.230
     - yes
   * - tx_data[9]
     - +0.104
     - -0.320
     - +0.244
     - -0.201
     - yes
   * - tx_data[10]
     - +0.113
     - -0.336
     - +0.292
     - -0.179
     - yes
   * - tx_data[11]
     - +0.120
     - -0.307
     - +0.208
     - -0.230
     - yes
   * - tx_data[12]
     - +0.155
     - -0.282
     - +0.263
     - -0.186
     - yes
   * - tx_data[13]
     - +0.094
     - -0.346
     - +0.288
     - -0.176
     - yes
   * - tx_data[14]
     - +0.086
     - -0.389
     - +0.164
     - -0.233
     - yes
   * - tx_data[15]
     - -0.006
     - -0.390
     - +0.158
     - -0.275
     - yes
   * - tx_frame
     - +0.007
     - -0.425
     - +0.209
     - -0.200
     - yes

Corner tt_025C_1v80
-------------------

tx_clk rises 2.551 to 2.828 ns and falls 2.652 to 2.946 ns after rx_clk at its pin.

.. list-table:: West capture delays, tt_025C_1v80 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.236
     - -0.350
     - -0.420
     - -0.553
   * - rx_data[1]
     - -0.248
     - -0.368
     - -0.433
     - -0.573
   * - rx_data[2]
     - -0.249
     - -0.369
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
     - -0.247
     - -0.368
     - -0.432
     - -0.572
   * - rx_data[8]
     - -0.247
     - -0.366
     - -0.429
     - -0.568
   * - rx_data[9]
     - -0.247
     - -0.367
     - -0.431
     - -0.570
   * - rx_data[10]
     - -0.249
     - -0.369
     - -0.431
     - -0.571
   * - rx_data[11]
     - -0.249
     - -0.369
     - -0.433
     - -0.573
   * - rx_sweep
     - -0.250
     - -0.370
     - -0.432
     - -0.572
   * - Spread
     - 0.018
     - 0.025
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
     - -0.031
     - -0.258
     - +0.090
     - -0.130
     - yes
   * - tx_data[1]
     - -0.014
     - -0.250
     - +0.105
     - -0.124
     - yes
   * - tx_data[2]
     - -0.002
     - -0.236
     - +0.107
     - -0.122
     - yes
   * - tx_data[3]
     - -0.003
     - -0.229
     - +0.113
     - -0.130
     - yes
   * - tx_data[4]
     - +0.020
     - -0.218
     - +0.151
     - -0.103
     - yes
   * - tx_data[5]
     - +0.002
     - -0.225
     - +0.124
     - -0.121
     - yes
   * - tx_data[6]
     - -0.006
     - -0.236
     - +0.109
     - -0.115
     - yes
   * - tx_data[7]
     - -0.001
     - -0.225
     - +0.109
     - -0.134
     - yes
   * - tx_data[8]
     - +0.002
     - -0.228
     - +0.113
     - -0.134
     - yes
   * - tx_data[9]
     - +0.025
     - -0.205
     - +0.125
     - -0.120
     - yes
   * - tx_data[10]
     - +0.030
     - -0.211
     - +0.147
     - -0.108
     - yes
   * - tx_data[11]
     - +0.034
     - -0.193
     - +0.108
     - -0.134
     - yes
   * - tx_data[12]
     - +0.051
     - -0.182
     - +0.135
     - -0.111
     - yes
   * - tx_data[13]
     - +0.021
     - -0.216
     - +0.145
     - -0.107
     - yes
   * - tx_data[14]
     - +0.018
     - -0.207
     - +0.084
     - -0.134
     - yes
   * - tx_data[15]
     - -0.014
     - -0.238
     - +0.082
     - -0.158
     - yes
   * - tx_frame
     - -0.019
     - -0.250
     - +0.108
     - -0.117
     - yes

Corner ff_n40C_1v95
-------------------

tx_clk rises 1.679 to 1.859 ns and falls 1.736 to 1.934 ns after rx_clk at its pin.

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
     - -0.266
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
     - -0.169
     - -0.246
     - -0.272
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
     - -0.026
     - -0.171
     - +0.053
     - -0.089
     - yes
   * - tx_data[1]
     - -0.017
     - -0.166
     - +0.062
     - -0.086
     - yes
   * - tx_data[2]
     - -0.010
     - -0.159
     - +0.063
     - -0.084
     - yes
   * - tx_data[3]
     - -0.000
     - -0.151
     - +0.065
     - -0.091
     - yes
   * - tx_data[4]
     - +0.008
     - -0.145
     - +0.087
     - -0.077
     - yes
   * - tx_data[5]
     - +0.002
     - -0.149
     - +0.070
     - -0.087
     - yes
   * - tx_data[6]
     - -0.013
     - -0.159
     - +0.064
     - -0.081
     - yes
   * - tx_data[7]
     - +0.000
     - -0.149
     - +0.062
     - -0.094
     - yes
   * - tx_data[8]
     - +0.001
     - -0.151
     - +0.064
     - -0.095
     - yes
   * - tx_data[9]
     - +0.010
     - -0.137
     - +0.071
     - -0.087
     - yes
   * - tx_data[10]
     - +0.011
     - -0.141
     - +0.085
     - -0.079
     - yes
   * - tx_data[11]
     - +0.015
     - -0.130
     - +0.061
     - -0.095
     - yes
   * - tx_data[12]
     - +0.021
     - -0.123
     - +0.077
     - -0.082
     - yes
   * - tx_data[13]
     - +0.008
     - -0.144
     - +0.084
     - -0.079
     - yes
   * - tx_data[14]
     - +0.003
     - -0.140
     - +0.050
     - -0.092
     - yes
   * - tx_data[15]
     - -0.006
     - -0.157
     - +0.048
     - -0.103
     - yes
   * - tx_frame
     - -0.020
     - -0.167
     - +0.064
     - -0.082
     - yes
