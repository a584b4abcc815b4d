.. written by tests/run_tables.py lane-skew from build/flow/results/sky130hd/iex/base/6_final.odb at commit 6ef374e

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
     - 0.006
     - 0.010
     - 0.012
     - 0.306
     - 0.337
     - +0.374
     - -0.286
     - yes
   * - tt_025C_1v80
     - 0.004
     - 0.005
     - 0.006
     - 0.007
     - 0.188
     - 0.209
     - +0.167
     - -0.183
     - yes
   * - ff_n40C_1v95
     - 0.003
     - 0.003
     - 0.005
     - 0.005
     - 0.108
     - 0.120
     - +0.090
     - -0.128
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

tx_clk rises 4.664 to 5.173 ns and falls 4.880 to 5.410 ns after rx_clk at its pin.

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
     - -0.763
     - -1.017
   * - rx_data[1]
     - -0.460
     - -0.683
     - -0.762
     - -1.016
   * - rx_data[2]
     - -0.459
     - -0.682
     - -0.759
     - -1.012
   * - rx_data[3]
     - -0.458
     - -0.681
     - -0.758
     - -1.011
   * - rx_data[4]
     - -0.459
     - -0.682
     - -0.760
     - -1.013
   * - rx_data[5]
     - -0.457
     - -0.680
     - -0.753
     - -1.005
   * - rx_data[6]
     - -0.458
     - -0.681
     - -0.755
     - -1.008
   * - rx_data[7]
     - -0.460
     - -0.683
     - -0.759
     - -1.012
   * - rx_data[8]
     - -0.460
     - -0.683
     - -0.760
     - -1.013
   * - rx_data[9]
     - -0.461
     - -0.685
     - -0.762
     - -1.015
   * - rx_data[10]
     - -0.462
     - -0.685
     - -0.758
     - -1.011
   * - rx_data[11]
     - -0.462
     - -0.686
     - -0.762
     - -1.016
   * - rx_sweep
     - -0.462
     - -0.685
     - -0.758
     - -1.011
   * - Spread
     - 0.006
     - 0.006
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
     - +0.131
     - -0.237
     - +0.212
     - -0.208
     - yes
   * - tx_data[1]
     - +0.124
     - -0.284
     - +0.217
     - -0.168
     - yes
   * - tx_data[2]
     - +0.130
     - -0.286
     - +0.204
     - -0.175
     - yes
   * - tx_data[3]
     - +0.150
     - -0.268
     - +0.235
     - -0.156
     - yes
   * - tx_data[4]
     - +0.166
     - -0.213
     - +0.227
     - -0.195
     - yes
   * - tx_data[5]
     - +0.161
     - -0.214
     - +0.228
     - -0.195
     - yes
   * - tx_data[6]
     - +0.236
     - -0.181
     - +0.279
     - -0.163
     - yes
   * - tx_data[7]
     - +0.136
     - -0.282
     - +0.221
     - -0.160
     - yes
   * - tx_data[8]
     - +0.374
     - -0.136
     - +0.243
     - -0.160
     - yes
   * - tx_data[9]
     - +0.202
     - -0.195
     - +0.231
     - -0.193
     - yes
   * - tx_data[10]
     - +0.143
     - -0.227
     - +0.251
     - -0.177
     - yes
   * - tx_data[11]
     - +0.217
     - -0.181
     - +0.304
     - -0.131
     - yes
   * - tx_data[12]
     - +0.141
     - -0.275
     - +0.221
     - -0.164
     - yes
   * - tx_data[13]
     - +0.198
     - -0.192
     - +0.267
     - -0.163
     - yes
   * - tx_data[14]
     - +0.178
     - -0.206
     - +0.284
     - -0.149
     - yes
   * - tx_data[15]
     - +0.221
     - -0.184
     - +0.253
     - -0.176
     - yes
   * - tx_frame
     - +0.185
     - -0.205
     - +0.270
     - -0.158
     - yes

Corner tt_025C_1v80
-------------------

tx_clk rises 2.563 to 2.842 ns and falls 2.711 to 3.006 ns after rx_clk at its pin.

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
     - -0.430
     - -0.570
   * - rx_data[1]
     - -0.244
     - -0.364
     - -0.430
     - -0.569
   * - rx_data[2]
     - -0.243
     - -0.363
     - -0.427
     - -0.567
   * - rx_data[3]
     - -0.243
     - -0.362
     - -0.427
     - -0.567
   * - rx_data[4]
     - -0.243
     - -0.363
     - -0.428
     - -0.567
   * - rx_data[5]
     - -0.242
     - -0.361
     - -0.424
     - -0.563
   * - rx_data[6]
     - -0.243
     - -0.362
     - -0.425
     - -0.564
   * - rx_data[7]
     - -0.244
     - -0.364
     - -0.427
     - -0.567
   * - rx_data[8]
     - -0.244
     - -0.364
     - -0.428
     - -0.568
   * - rx_data[9]
     - -0.245
     - -0.365
     - -0.429
     - -0.569
   * - rx_data[10]
     - -0.245
     - -0.365
     - -0.427
     - -0.567
   * - rx_data[11]
     - -0.246
     - -0.366
     - -0.430
     - -0.570
   * - rx_sweep
     - -0.245
     - -0.365
     - -0.427
     - -0.566
   * - Spread
     - 0.004
     - 0.005
     - 0.006
     - 0.007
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
     - +0.053
     - -0.165
     - +0.105
     - -0.128
     - yes
   * - tx_data[1]
     - +0.037
     - -0.183
     - +0.107
     - -0.105
     - yes
   * - tx_data[2]
     - +0.038
     - -0.177
     - +0.099
     - -0.109
     - yes
   * - tx_data[3]
     - +0.049
     - -0.172
     - +0.115
     - -0.099
     - yes
   * - tx_data[4]
     - +0.063
     - -0.151
     - +0.111
     - -0.123
     - yes
   * - tx_data[5]
     - +0.063
     - -0.153
     - +0.112
     - -0.121
     - yes
   * - tx_data[6]
     - +0.089
     - -0.137
     - +0.136
     - -0.105
     - yes
   * - tx_data[7]
     - +0.041
     - -0.175
     - +0.107
     - -0.102
     - yes
   * - tx_data[8]
     - +0.167
     - -0.085
     - +0.121
     - -0.101
     - yes
   * - tx_data[9]
     - +0.073
     - -0.137
     - +0.112
     - -0.122
     - yes
   * - tx_data[10]
     - +0.058
     - -0.160
     - +0.123
     - -0.113
     - yes
   * - tx_data[11]
     - +0.080
     - -0.138
     - +0.150
     - -0.089
     - yes
   * - tx_data[12]
     - +0.044
     - -0.174
     - +0.108
     - -0.104
     - yes
   * - tx_data[13]
     - +0.073
     - -0.141
     - +0.131
     - -0.105
     - yes
   * - tx_data[14]
     - +0.068
     - -0.149
     - +0.139
     - -0.099
     - yes
   * - tx_data[15]
     - +0.084
     - -0.125
     - +0.124
     - -0.112
     - yes
   * - tx_frame
     - +0.068
     - -0.149
     - +0.132
     - -0.104
     - yes

Corner ff_n40C_1v95
-------------------

tx_clk rises 1.684 to 1.864 ns and falls 1.773 to 1.970 ns after rx_clk at its pin.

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
     - -0.168
     - -0.245
     - -0.273
     - -0.363
   * - rx_data[2]
     - -0.167
     - -0.244
     - -0.272
     - -0.361
   * - rx_data[3]
     - -0.167
     - -0.244
     - -0.272
     - -0.361
   * - rx_data[4]
     - -0.167
     - -0.244
     - -0.272
     - -0.361
   * - rx_data[5]
     - -0.166
     - -0.243
     - -0.269
     - -0.358
   * - rx_data[6]
     - -0.167
     - -0.243
     - -0.270
     - -0.359
   * - rx_data[7]
     - -0.168
     - -0.245
     - -0.272
     - -0.361
   * - rx_data[8]
     - -0.168
     - -0.245
     - -0.273
     - -0.362
   * - rx_data[9]
     - -0.169
     - -0.245
     - -0.273
     - -0.363
   * - rx_data[10]
     - -0.169
     - -0.246
     - -0.272
     - -0.361
   * - rx_data[11]
     - -0.169
     - -0.246
     - -0.274
     - -0.363
   * - rx_sweep
     - -0.169
     - -0.245
     - -0.272
     - -0.361
   * - Spread
     - 0.003
     - 0.003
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
     - +0.032
     - -0.115
     - +0.059
     - -0.086
     - yes
   * - tx_data[1]
     - +0.013
     - -0.128
     - +0.062
     - -0.075
     - yes
   * - tx_data[2]
     - +0.013
     - -0.125
     - +0.058
     - -0.077
     - yes
   * - tx_data[3]
     - +0.019
     - -0.122
     - +0.066
     - -0.072
     - yes
   * - tx_data[4]
     - +0.038
     - -0.106
     - +0.063
     - -0.083
     - yes
   * - tx_data[5]
     - +0.038
     - -0.108
     - +0.064
     - -0.083
     - yes
   * - tx_data[6]
     - +0.048
     - -0.098
     - +0.077
     - -0.077
     - yes
   * - tx_data[7]
     - +0.014
     - -0.124
     - +0.062
     - -0.074
     - yes
   * - tx_data[8]
     - +0.090
     - -0.054
     - +0.069
     - -0.072
     - yes
   * - tx_data[9]
     - +0.044
     - -0.098
     - +0.063
     - -0.083
     - yes
   * - tx_data[10]
     - +0.035
     - -0.112
     - +0.069
     - -0.077
     - yes
   * - tx_data[11]
     - +0.047
     - -0.098
     - +0.084
     - -0.067
     - yes
   * - tx_data[12]
     - +0.017
     - -0.123
     - +0.062
     - -0.075
     - yes
   * - tx_data[13]
     - +0.044
     - -0.100
     - +0.074
     - -0.074
     - yes
   * - tx_data[14]
     - +0.041
     - -0.105
     - +0.079
     - -0.070
     - yes
   * - tx_data[15]
     - +0.050
     - -0.090
     - +0.071
     - -0.075
     - yes
   * - tx_frame
     - +0.041
     - -0.105
     - +0.074
     - -0.075
     - yes
