.. written by tests/run_tables.py lane-skew from build/flow/results/sky130hd/iex/base/6_final.odb at commit a64f1d2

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
     - 0.006
     - 0.007
     - 0.010
     - 0.012
     - 0.307
     - 0.338
     - +0.246
     - -0.452
     - yes
   * - tt_025C_1v80
     - 0.004
     - 0.005
     - 0.007
     - 0.008
     - 0.189
     - 0.210
     - +0.114
     - -0.268
     - yes
   * - ff_n40C_1v95
     - 0.003
     - 0.004
     - 0.005
     - 0.005
     - 0.108
     - 0.121
     - +0.062
     - -0.181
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

tx_clk rises 4.814 to 5.335 ns and falls 4.940 to 5.486 ns after rx_clk at its pin.

.. list-table:: West capture delays, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.465
     - -0.689
     - -0.766
     - -1.020
   * - rx_data[1]
     - -0.464
     - -0.688
     - -0.765
     - -1.019
   * - rx_data[2]
     - -0.464
     - -0.687
     - -0.765
     - -1.019
   * - rx_data[3]
     - -0.462
     - -0.684
     - -0.758
     - -1.011
   * - rx_data[4]
     - -0.460
     - -0.683
     - -0.762
     - -1.016
   * - rx_data[5]
     - -0.459
     - -0.682
     - -0.756
     - -1.008
   * - rx_data[6]
     - -0.459
     - -0.682
     - -0.761
     - -1.014
   * - rx_data[7]
     - -0.461
     - -0.684
     - -0.761
     - -1.015
   * - rx_data[8]
     - -0.462
     - -0.685
     - -0.763
     - -1.016
   * - rx_data[9]
     - -0.463
     - -0.686
     - -0.764
     - -1.017
   * - rx_data[10]
     - -0.463
     - -0.686
     - -0.760
     - -1.013
   * - rx_data[11]
     - -0.462
     - -0.685
     - -0.763
     - -1.016
   * - rx_sweep
     - -0.463
     - -0.686
     - -0.759
     - -1.012
   * - Spread
     - 0.006
     - 0.007
     - 0.010
     - 0.012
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
     - -0.016
     - -0.398
     - +0.112
     - -0.324
     - yes
   * - tx_data[1]
     - -0.021
     - -0.448
     - +0.136
     - -0.267
     - yes
   * - tx_data[2]
     - -0.021
     - -0.452
     - +0.119
     - -0.278
     - yes
   * - tx_data[3]
     - +0.006
     - -0.386
     - +0.160
     - -0.283
     - yes
   * - tx_data[4]
     - +0.033
     - -0.367
     - +0.167
     - -0.277
     - yes
   * - tx_data[5]
     - -0.028
     - -0.451
     - +0.148
     - -0.258
     - yes
   * - tx_data[6]
     - +0.050
     - -0.358
     - +0.197
     - -0.251
     - yes
   * - tx_data[7]
     - +0.006
     - -0.385
     - +0.162
     - -0.282
     - yes
   * - tx_data[8]
     - -0.000
     - -0.439
     - +0.156
     - -0.247
     - yes
   * - tx_data[9]
     - +0.004
     - -0.432
     - +0.167
     - -0.243
     - yes
   * - tx_data[10]
     - +0.246
     - -0.290
     - +0.175
     - -0.245
     - yes
   * - tx_data[11]
     - +0.039
     - -0.372
     - +0.223
     - -0.229
     - yes
   * - tx_data[12]
     - +0.052
     - -0.390
     - +0.228
     - -0.209
     - yes
   * - tx_data[13]
     - +0.024
     - -0.409
     - +0.203
     - -0.225
     - yes
   * - tx_data[14]
     - +0.073
     - -0.359
     - +0.239
     - -0.226
     - yes
   * - tx_data[15]
     - +0.023
     - -0.382
     - +0.183
     - -0.262
     - yes
   * - tx_frame
     - +0.001
     - -0.390
     - +0.166
     - -0.277
     - yes

Corner tt_025C_1v80
-------------------

tx_clk rises 2.635 to 2.917 ns and falls 2.731 to 3.032 ns after rx_clk at its pin.

.. list-table:: West capture delays, tt_025C_1v80 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.247
     - -0.367
     - -0.432
     - -0.572
   * - rx_data[1]
     - -0.247
     - -0.367
     - -0.431
     - -0.571
   * - rx_data[2]
     - -0.246
     - -0.366
     - -0.431
     - -0.571
   * - rx_data[3]
     - -0.245
     - -0.365
     - -0.427
     - -0.566
   * - rx_data[4]
     - -0.244
     - -0.363
     - -0.429
     - -0.569
   * - rx_data[5]
     - -0.243
     - -0.362
     - -0.425
     - -0.564
   * - rx_data[6]
     - -0.243
     - -0.362
     - -0.428
     - -0.568
   * - rx_data[7]
     - -0.244
     - -0.364
     - -0.429
     - -0.568
   * - rx_data[8]
     - -0.245
     - -0.364
     - -0.430
     - -0.569
   * - rx_data[9]
     - -0.245
     - -0.365
     - -0.430
     - -0.570
   * - rx_data[10]
     - -0.246
     - -0.365
     - -0.428
     - -0.567
   * - rx_data[11]
     - -0.245
     - -0.365
     - -0.430
     - -0.569
   * - rx_sweep
     - -0.246
     - -0.366
     - -0.428
     - -0.567
   * - Spread
     - 0.004
     - 0.005
     - 0.007
     - 0.008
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
     - -0.025
     - -0.246
     - +0.051
     - -0.188
     - yes
   * - tx_data[1]
     - -0.038
     - -0.263
     - +0.064
     - -0.157
     - yes
   * - tx_data[2]
     - -0.039
     - -0.260
     - +0.054
     - -0.163
     - yes
   * - tx_data[3]
     - -0.018
     - -0.240
     - +0.076
     - -0.168
     - yes
   * - tx_data[4]
     - -0.012
     - -0.231
     - +0.078
     - -0.166
     - yes
   * - tx_data[5]
     - -0.042
     - -0.268
     - +0.069
     - -0.153
     - yes
   * - tx_data[6]
     - -0.008
     - -0.229
     - +0.092
     - -0.154
     - yes
   * - tx_data[7]
     - -0.020
     - -0.241
     - +0.075
     - -0.169
     - yes
   * - tx_data[8]
     - -0.030
     - -0.253
     - +0.072
     - -0.148
     - yes
   * - tx_data[9]
     - -0.028
     - -0.254
     - +0.078
     - -0.146
     - yes
   * - tx_data[10]
     - +0.100
     - -0.164
     - +0.083
     - -0.147
     - yes
   * - tx_data[11]
     - -0.009
     - -0.234
     - +0.107
     - -0.141
     - yes
   * - tx_data[12]
     - -0.003
     - -0.242
     - +0.108
     - -0.128
     - yes
   * - tx_data[13]
     - -0.016
     - -0.252
     - +0.097
     - -0.135
     - yes
   * - tx_data[14]
     - +0.007
     - -0.226
     - +0.114
     - -0.138
     - yes
   * - tx_data[15]
     - -0.015
     - -0.239
     - +0.086
     - -0.158
     - yes
   * - tx_frame
     - -0.018
     - -0.243
     - +0.079
     - -0.165
     - yes

Corner ff_n40C_1v95
-------------------

tx_clk rises 1.726 to 1.911 ns and falls 1.787 to 1.989 ns after rx_clk at its pin.

.. list-table:: West capture delays, ff_n40C_1v95 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.170
     - -0.247
     - -0.275
     - -0.364
   * - rx_data[1]
     - -0.170
     - -0.246
     - -0.274
     - -0.364
   * - rx_data[2]
     - -0.169
     - -0.246
     - -0.274
     - -0.364
   * - rx_data[3]
     - -0.168
     - -0.245
     - -0.271
     - -0.360
   * - rx_data[4]
     - -0.167
     - -0.244
     - -0.273
     - -0.362
   * - rx_data[5]
     - -0.167
     - -0.243
     - -0.270
     - -0.359
   * - rx_data[6]
     - -0.167
     - -0.243
     - -0.272
     - -0.361
   * - rx_data[7]
     - -0.168
     - -0.244
     - -0.272
     - -0.361
   * - rx_data[8]
     - -0.168
     - -0.245
     - -0.273
     - -0.362
   * - rx_data[9]
     - -0.168
     - -0.245
     - -0.273
     - -0.362
   * - rx_data[10]
     - -0.169
     - -0.245
     - -0.272
     - -0.361
   * - rx_data[11]
     - -0.168
     - -0.245
     - -0.273
     - -0.362
   * - rx_sweep
     - -0.169
     - -0.246
     - -0.272
     - -0.361
   * - Spread
     - 0.003
     - 0.004
     - 0.005
     - 0.005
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
     - -0.015
     - -0.166
     - +0.027
     - -0.124
     - yes
   * - tx_data[1]
     - -0.033
     - -0.178
     - +0.036
     - -0.108
     - yes
   * - tx_data[2]
     - -0.034
     - -0.177
     - +0.030
     - -0.111
     - yes
   * - tx_data[3]
     - -0.011
     - -0.162
     - +0.040
     - -0.113
     - yes
   * - tx_data[4]
     - -0.007
     - -0.157
     - +0.041
     - -0.112
     - yes
   * - tx_data[5]
     - -0.036
     - -0.181
     - +0.038
     - -0.106
     - yes
   * - tx_data[6]
     - -0.006
     - -0.155
     - +0.049
     - -0.107
     - yes
   * - tx_data[7]
     - -0.013
     - -0.163
     - +0.039
     - -0.113
     - yes
   * - tx_data[8]
     - -0.029
     - -0.173
     - +0.039
     - -0.104
     - yes
   * - tx_data[9]
     - -0.028
     - -0.174
     - +0.043
     - -0.102
     - yes
   * - tx_data[10]
     - +0.049
     - -0.102
     - +0.046
     - -0.102
     - yes
   * - tx_data[11]
     - -0.006
     - -0.158
     - +0.057
     - -0.100
     - yes
   * - tx_data[12]
     - -0.014
     - -0.166
     - +0.060
     - -0.091
     - yes
   * - tx_data[13]
     - -0.020
     - -0.171
     - +0.054
     - -0.095
     - yes
   * - tx_data[14]
     - -0.001
     - -0.153
     - +0.062
     - -0.099
     - yes
   * - tx_data[15]
     - -0.009
     - -0.161
     - +0.046
     - -0.109
     - yes
   * - tx_frame
     - -0.011
     - -0.163
     - +0.042
     - -0.111
     - yes
