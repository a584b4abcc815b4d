.. written by tests/run_tables.py lane-skew from build/flow/results/sky130hd/iex/base/6_final.odb at commit e13c500

Lane skew
=========

The tables give the capture delay of every west lane and the switching time of every east lane against tx_clk, on both
rx_clk edges, at the slow, typical and fast corners. `make lane-skew` measured them with flow/lane_skew.tcl on
build/flow/results/sky130hd/iex/base/6_final.odb (extracted parasitics), one corner per session. The specification
allows the capture delays of the west lanes to differ by at most 0.8 ns at any corner, and every east lane to switch
within 0.6 ns of the tx_clk edge at the pins at every corner.

16 values miss the limits. They are marked no in the tables:

- east ss_100C_1v60 rising tx_data[0] late -0.246 ns, early -0.654 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[1] late -0.252 ns, early -0.703 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[2] late -0.252 ns, early -0.708 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[3] late -0.224 ns, early -0.641 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[4] late -0.197 ns, early -0.622 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[5] late -0.258 ns, early -0.707 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[6] late -0.180 ns, early -0.614 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[7] late -0.224 ns, early -0.641 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[8] late -0.230 ns, early -0.695 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[9] late -0.226 ns, early -0.688 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[11] late -0.191 ns, early -0.628 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[12] late -0.178 ns, early -0.645 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[13] late -0.206 ns, early -0.665 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[14] late -0.157 ns, early -0.614 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_data[15] late -0.207 ns, early -0.637 ns, outside +/-0.6 ns
- east ss_100C_1v60 rising tx_frame late -0.230 ns, early -0.646 ns, outside +/-0.6 ns

The tables are incomplete or in doubt, because the generator found these faults in its inputs:

- lane skew log line 66: FAIL east ss_100C_1v60 rising tx_data[0] switches 0.654 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 68: FAIL east ss_100C_1v60 rising tx_data[1] switches 0.703 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 70: FAIL east ss_100C_1v60 rising tx_data[2] switches 0.708 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 72: FAIL east ss_100C_1v60 rising tx_data[3] switches 0.641 ns before tx_clk (fall at the pin), limit 0.6 ns
- lane skew log line 74: FAIL east ss_100C_1v60 rising tx_data[4] switches 0.622 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 76: FAIL east ss_100C_1v60 rising tx_data[5] switches 0.707 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 78: FAIL east ss_100C_1v60 rising tx_data[6] switches 0.614 ns before tx_clk (fall at the pin), limit 0.6 ns
- lane skew log line 80: FAIL east ss_100C_1v60 rising tx_data[7] switches 0.641 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 82: FAIL east ss_100C_1v60 rising tx_data[8] switches 0.695 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 84: FAIL east ss_100C_1v60 rising tx_data[9] switches 0.688 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 87: FAIL east ss_100C_1v60 rising tx_data[11] switches 0.628 ns before tx_clk (fall at the pin), limit 0.6 ns
- lane skew log line 89: FAIL east ss_100C_1v60 rising tx_data[12] switches 0.645 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 91: FAIL east ss_100C_1v60 rising tx_data[13] switches 0.665 ns before tx_clk (rise at the pin), limit 0.6 ns
- lane skew log line 93: FAIL east ss_100C_1v60 rising tx_data[14] switches 0.614 ns before tx_clk (fall at the pin), limit 0.6 ns
- lane skew log line 95: FAIL east ss_100C_1v60 rising tx_data[15] switches 0.637 ns before tx_clk (fall at the pin), limit 0.6 ns
- lane skew log line 97: FAIL east ss_100C_1v60 rising tx_frame switches 0.646 ns before tx_clk (fall at the pin), limit 0.6 ns
- lane skew log line 120: lane skew: 16 failures at ss_100C_1v60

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
     - +0.146
     - -0.708
     - no
   * - tt_025C_1v80
     - 0.004
     - 0.005
     - 0.007
     - 0.008
     - 0.189
     - 0.210
     - +0.075
     - -0.389
     - yes
   * - ff_n40C_1v95
     - 0.003
     - 0.004
     - 0.005
     - 0.005
     - 0.108
     - 0.121
     - +0.039
     - -0.250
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

tx_clk rises 5.044 to 5.591 ns and falls 5.033 to 5.604 ns after rx_clk at its pin.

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
     - -0.246
     - -0.654
     - +0.019
     - -0.441
     - no
   * - tx_data[1]
     - -0.252
     - -0.703
     - +0.043
     - -0.385
     - no
   * - tx_data[2]
     - -0.252
     - -0.708
     - +0.026
     - -0.395
     - no
   * - tx_data[3]
     - -0.224
     - -0.641
     - +0.067
     - -0.401
     - no
   * - tx_data[4]
     - -0.197
     - -0.622
     - +0.073
     - -0.394
     - no
   * - tx_data[5]
     - -0.258
     - -0.707
     - +0.055
     - -0.375
     - no
   * - tx_data[6]
     - -0.180
     - -0.614
     - +0.104
     - -0.368
     - no
   * - tx_data[7]
     - -0.224
     - -0.641
     - +0.069
     - -0.400
     - no
   * - tx_data[8]
     - -0.230
     - -0.695
     - +0.063
     - -0.365
     - no
   * - tx_data[9]
     - -0.226
     - -0.688
     - +0.074
     - -0.360
     - no
   * - tx_data[10]
     - +0.015
     - -0.545
     - +0.082
     - -0.363
     - yes
   * - tx_data[11]
     - -0.191
     - -0.628
     - +0.130
     - -0.347
     - no
   * - tx_data[12]
     - -0.178
     - -0.645
     - +0.135
     - -0.327
     - no
   * - tx_data[13]
     - -0.206
     - -0.665
     - +0.110
     - -0.342
     - no
   * - tx_data[14]
     - -0.157
     - -0.614
     - +0.146
     - -0.343
     - no
   * - tx_data[15]
     - -0.207
     - -0.637
     - +0.089
     - -0.379
     - no
   * - tx_frame
     - -0.230
     - -0.646
     - +0.073
     - -0.395
     - no

Corner tt_025C_1v80
-------------------

tx_clk rises 2.744 to 3.038 ns and falls 2.770 to 3.086 ns after rx_clk at its pin.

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
     - -0.134
     - -0.367
     - +0.012
     - -0.242
     - yes
   * - tx_data[1]
     - -0.147
     - -0.384
     - +0.025
     - -0.211
     - yes
   * - tx_data[2]
     - -0.148
     - -0.381
     - +0.015
     - -0.217
     - yes
   * - tx_data[3]
     - -0.127
     - -0.361
     - +0.036
     - -0.222
     - yes
   * - tx_data[4]
     - -0.121
     - -0.352
     - +0.039
     - -0.220
     - yes
   * - tx_data[5]
     - -0.151
     - -0.389
     - +0.030
     - -0.206
     - yes
   * - tx_data[6]
     - -0.117
     - -0.350
     - +0.053
     - -0.208
     - yes
   * - tx_data[7]
     - -0.128
     - -0.362
     - +0.036
     - -0.223
     - yes
   * - tx_data[8]
     - -0.139
     - -0.374
     - +0.033
     - -0.202
     - yes
   * - tx_data[9]
     - -0.137
     - -0.375
     - +0.039
     - -0.199
     - yes
   * - tx_data[10]
     - -0.008
     - -0.284
     - +0.044
     - -0.200
     - yes
   * - tx_data[11]
     - -0.118
     - -0.355
     - +0.067
     - -0.195
     - yes
   * - tx_data[12]
     - -0.112
     - -0.362
     - +0.069
     - -0.182
     - yes
   * - tx_data[13]
     - -0.125
     - -0.372
     - +0.058
     - -0.189
     - yes
   * - tx_data[14]
     - -0.102
     - -0.347
     - +0.075
     - -0.191
     - yes
   * - tx_data[15]
     - -0.124
     - -0.359
     - +0.047
     - -0.212
     - yes
   * - tx_frame
     - -0.127
     - -0.363
     - +0.040
     - -0.219
     - yes

Corner ff_n40C_1v95
-------------------

tx_clk rises 1.789 to 1.979 ns and falls 1.811 to 2.023 ns after rx_clk at its pin.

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
     - -0.077
     - -0.234
     - +0.003
     - -0.158
     - yes
   * - tx_data[1]
     - -0.095
     - -0.247
     - +0.012
     - -0.142
     - yes
   * - tx_data[2]
     - -0.096
     - -0.246
     - +0.006
     - -0.145
     - yes
   * - tx_data[3]
     - -0.074
     - -0.231
     - +0.016
     - -0.147
     - yes
   * - tx_data[4]
     - -0.069
     - -0.225
     - +0.018
     - -0.146
     - yes
   * - tx_data[5]
     - -0.098
     - -0.250
     - +0.014
     - -0.140
     - yes
   * - tx_data[6]
     - -0.068
     - -0.224
     - +0.025
     - -0.141
     - yes
   * - tx_data[7]
     - -0.075
     - -0.232
     - +0.015
     - -0.147
     - yes
   * - tx_data[8]
     - -0.091
     - -0.242
     - +0.015
     - -0.138
     - yes
   * - tx_data[9]
     - -0.090
     - -0.243
     - +0.019
     - -0.136
     - yes
   * - tx_data[10]
     - -0.013
     - -0.171
     - +0.022
     - -0.136
     - yes
   * - tx_data[11]
     - -0.068
     - -0.227
     - +0.033
     - -0.134
     - yes
   * - tx_data[12]
     - -0.076
     - -0.235
     - +0.036
     - -0.125
     - yes
   * - tx_data[13]
     - -0.083
     - -0.240
     - +0.030
     - -0.129
     - yes
   * - tx_data[14]
     - -0.063
     - -0.222
     - +0.039
     - -0.133
     - yes
   * - tx_data[15]
     - -0.071
     - -0.230
     - +0.022
     - -0.144
     - yes
   * - tx_frame
     - -0.073
     - -0.232
     - +0.019
     - -0.145
     - yes
