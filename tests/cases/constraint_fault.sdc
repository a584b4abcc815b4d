source constraints/iex_func.sdc

# a bound on a synchronizer that the design does not have
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_fifo/u_level_sync/meta*/D]
