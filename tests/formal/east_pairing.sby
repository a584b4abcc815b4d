[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang iex_ddr_out.sv iex_clock_forward.sv cells.v east_pairing.sv --top east_pairing
prep -top east_pairing
# history registers on the solver's step
formalff -clk2ff w:step %co:+[CLK] t:$dff %i

[files]
rtl/iex_ddr_out.sv
rtl/iex_clock_forward.sv
tests/formal/cells.v
tests/formal/east_pairing.sv
