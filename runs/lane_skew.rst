.. written by tests/run_tables.py lane-skew from build/flow/results/sky130hd/iex/base/6_final.odb at commit 468af24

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
     - 0.026
     - 0.043
     - 0.026
     - 0.043
     - 0.328
     - 0.376
     - +0.255
     - -0.420
     - yes
   * - tt_025C_1v80
     - 0.015
     - 0.023
     - 0.016
     - 0.023
     - 0.201
     - 0.229
     - +0.131
     - -0.241
     - yes
   * - ff_n40C_1v95
     - 0.011
     - 0.015
     - 0.011
     - 0.014
     - 0.116
     - 0.132
     - +0.077
     - -0.162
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

tx_clk rises 4.697 to 5.210 ns and falls 4.851 to 5.385 ns after rx_clk at its pin.

.. list-table:: West capture delays, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.463
     - -0.686
     - -0.765
     - -1.018
   * - rx_data[1]
     - -0.463
     - -0.687
     - -0.767
     - -1.021
   * - rx_data[2]
     - -0.462
     - -0.685
     - -0.762
     - -1.015
   * - rx_data[3]
     - -0.461
     - -0.684
     - -0.758
     - -1.011
   * - rx_data[4]
     - -0.440
     - -0.646
     - -0.742
     - -0.979
   * - rx_data[5]
     - -0.459
     - -0.681
     - -0.756
     - -1.009
   * - rx_data[6]
     - -0.460
     - -0.683
     - -0.757
     - -1.010
   * - rx_data[7]
     - -0.463
     - -0.686
     - -0.766
     - -1.019
   * - rx_data[8]
     - -0.465
     - -0.688
     - -0.761
     - -1.015
   * - rx_data[9]
     - -0.465
     - -0.688
     - -0.765
     - -1.019
   * - rx_data[10]
     - -0.466
     - -0.689
     - -0.768
     - -1.022
   * - rx_data[11]
     - -0.462
     - -0.684
     - -0.764
     - -1.017
   * - rx_sweep
     - -0.464
     - -0.687
     - -0.761
     - -1.014
   * - Spread
     - 0.026
     - 0.043
     - 0.026
     - 0.043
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
     - +0.007
     - -0.420
     - +0.161
     - -0.227
     - yes
   * - tx_data[1]
     - +0.011
     - -0.415
     - +0.178
     - -0.215
     - yes
   * - tx_data[2]
     - +0.016
     - -0.415
     - +0.169
     - -0.220
     - yes
   * - tx_data[3]
     - +0.060
     - -0.343
     - +0.232
     - -0.206
     - yes
   * - tx_data[4]
     - +0.061
     - -0.337
     - +0.195
     - -0.237
     - yes
   * - tx_data[5]
     - +0.024
     - -0.408
     - +0.178
     - -0.216
     - yes
   * - tx_data[6]
     - +0.104
     - -0.306
     - +0.245
     - -0.195
     - yes
   * - tx_data[7]
     - +0.018
     - -0.408
     - +0.202
     - -0.198
     - yes
   * - tx_data[8]
     - +0.062
     - -0.381
     - +0.238
     - -0.171
     - yes
   * - tx_data[9]
     - +0.052
     - -0.345
     - +0.175
     - -0.255
     - yes
   * - tx_data[10]
     - +0.053
     - -0.343
     - +0.196
     - -0.238
     - yes
   * - tx_data[11]
     - +0.076
     - -0.327
     - +0.253
     - -0.190
     - yes
   * - tx_data[12]
     - +0.058
     - -0.336
     - +0.226
     - -0.212
     - yes
   * - tx_data[13]
     - +0.158
     - -0.309
     - +0.255
     - -0.177
     - yes
   * - tx_data[14]
     - +0.066
     - -0.338
     - +0.197
     - -0.238
     - yes
   * - tx_data[15]
     - +0.121
     - -0.300
     - +0.205
     - -0.228
     - yes
   * - tx_frame
     - +0.037
     - -0.397
     - +0.226
     - -0.178
     - yes

Corner tt_025C_1v80
-------------------

tx_clk rises 2.575 to 2.854 ns and falls 2.688 to 2.986 ns after rx_clk at its pin.

.. list-table:: West capture delays, tt_025C_1v80 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.246
     - -0.366
     - -0.431
     - -0.571
   * - rx_data[1]
     - -0.246
     - -0.366
     - -0.432
     - -0.572
   * - rx_data[2]
     - -0.245
     - -0.365
     - -0.430
     - -0.569
   * - rx_data[3]
     - -0.245
     - -0.364
     - -0.427
     - -0.566
   * - rx_data[4]
     - -0.232
     - -0.344
     - -0.417
     - -0.550
   * - rx_data[5]
     - -0.243
     - -0.362
     - -0.426
     - -0.565
   * - rx_data[6]
     - -0.244
     - -0.363
     - -0.426
     - -0.565
   * - rx_data[7]
     - -0.246
     - -0.365
     - -0.431
     - -0.571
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
     - -0.247
     - -0.367
     - -0.433
     - -0.573
   * - rx_data[11]
     - -0.245
     - -0.364
     - -0.430
     - -0.570
   * - rx_sweep
     - -0.246
     - -0.366
     - -0.429
     - -0.568
   * - Spread
     - 0.015
     - 0.023
     - 0.016
     - 0.023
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
     - -0.019
     - -0.240
     - +0.084
     - -0.131
     - yes
   * - tx_data[1]
     - -0.017
     - -0.241
     - +0.093
     - -0.124
     - yes
   * - tx_data[2]
     - -0.015
     - -0.236
     - +0.088
     - -0.127
     - yes
   * - tx_data[3]
     - +0.009
     - -0.214
     - +0.121
     - -0.121
     - yes
   * - tx_data[4]
     - +0.009
     - -0.209
     - +0.101
     - -0.139
     - yes
   * - tx_data[5]
     - -0.011
     - -0.235
     - +0.093
     - -0.125
     - yes
   * - tx_data[6]
     - +0.026
     - -0.197
     - +0.125
     - -0.118
     - yes
   * - tx_data[7]
     - -0.015
     - -0.241
     - +0.104
     - -0.117
     - yes
   * - tx_data[8]
     - +0.006
     - -0.223
     - +0.122
     - -0.103
     - yes
   * - tx_data[9]
     - +0.006
     - -0.212
     - +0.091
     - -0.148
     - yes
   * - tx_data[10]
     - +0.008
     - -0.211
     - +0.101
     - -0.139
     - yes
   * - tx_data[11]
     - +0.014
     - -0.207
     - +0.129
     - -0.115
     - yes
   * - tx_data[12]
     - +0.011
     - -0.210
     - +0.118
     - -0.125
     - yes
   * - tx_data[13]
     - +0.054
     - -0.187
     - +0.131
     - -0.104
     - yes
   * - tx_data[14]
     - +0.015
     - -0.202
     - +0.102
     - -0.139
     - yes
   * - tx_data[15]
     - +0.034
     - -0.185
     - +0.106
     - -0.134
     - yes
   * - tx_frame
     - -0.004
     - -0.231
     - +0.117
     - -0.105
     - yes

Corner ff_n40C_1v95
-------------------

tx_clk rises 1.692 to 1.872 ns and falls 1.757 to 1.957 ns after rx_clk at its pin.

.. list-table:: West capture delays, ff_n40C_1v95 (ns)
   :header-rows: 1

   * - Lane
     - Rising, late
     - Rising, early
     - Falling, late
     - Falling, early
   * - rx_data[0]
     - -0.169
     - -0.246
     - -0.274
     - -0.363
   * - rx_data[1]
     - -0.169
     - -0.246
     - -0.275
     - -0.364
   * - rx_data[2]
     - -0.169
     - -0.245
     - -0.273
     - -0.362
   * - rx_data[3]
     - -0.168
     - -0.245
     - -0.271
     - -0.360
   * - rx_data[4]
     - -0.159
     - -0.232
     - -0.264
     - -0.350
   * - rx_data[5]
     - -0.167
     - -0.243
     - -0.270
     - -0.359
   * - rx_data[6]
     - -0.168
     - -0.244
     - -0.271
     - -0.360
   * - rx_data[7]
     - -0.169
     - -0.246
     - -0.274
     - -0.363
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
     - -0.170
     - -0.247
     - -0.275
     - -0.364
   * - rx_data[11]
     - -0.169
     - -0.245
     - -0.273
     - -0.363
   * - rx_sweep
     - -0.169
     - -0.246
     - -0.273
     - -0.362
   * - Spread
     - 0.011
     - 0.015
     - 0.011
     - 0.014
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
     - -0.020
     - -0.161
     - +0.050
     - -0.090
     - yes
   * - tx_data[1]
     - -0.019
     - -0.161
     - +0.055
     - -0.086
     - yes
   * - tx_data[2]
     - -0.018
     - -0.159
     - +0.052
     - -0.088
     - yes
   * - tx_data[3]
     - +0.006
     - -0.143
     - +0.068
     - -0.086
     - yes
   * - tx_data[4]
     - +0.007
     - -0.140
     - +0.058
     - -0.093
     - yes
   * - tx_data[5]
     - -0.016
     - -0.158
     - +0.054
     - -0.087
     - yes
   * - tx_data[6]
     - +0.014
     - -0.132
     - +0.071
     - -0.084
     - yes
   * - tx_data[7]
     - -0.018
     - -0.162
     - +0.061
     - -0.082
     - yes
   * - tx_data[8]
     - -0.006
     - -0.152
     - +0.071
     - -0.074
     - yes
   * - tx_data[9]
     - +0.005
     - -0.142
     - +0.052
     - -0.098
     - yes
   * - tx_data[10]
     - +0.006
     - -0.141
     - +0.058
     - -0.093
     - yes
   * - tx_data[11]
     - +0.010
     - -0.138
     - +0.074
     - -0.080
     - yes
   * - tx_data[12]
     - +0.008
     - -0.141
     - +0.068
     - -0.085
     - yes
   * - tx_data[13]
     - +0.021
     - -0.129
     - +0.077
     - -0.074
     - yes
   * - tx_data[14]
     - +0.010
     - -0.136
     - +0.060
     - -0.090
     - yes
   * - tx_data[15]
     - +0.018
     - -0.125
     - +0.061
     - -0.092
     - yes
   * - tx_frame
     - -0.011
     - -0.156
     - +0.068
     - -0.075
     - yes
