[tasks]
prove
fault

[options]
mode prove
multiclock on
timeout 300

[engines]
abc pdr

[script]
read_slang *.v *.sv --top miter_east_reset
prep -top miter_east_reset
# history registers on the solver's step
formalff -clk2ff w:step %co:+[CLK] t:$dff %i
# both copies start from zeros, as sign-off's own proofs do
zinit -all

[files]
tests/formal/cells.v
tests/formal/kit_models.v
rtl/iex_clock_mux.sv
rtl/iex_reset_sync.sv
rtl/iex_sync.sv
rtl/iex_rx.sv
rtl/iex_ddr_out.sv
rtl/iex_clock_forward.sv
rtl/iex_tx.sv
prove: mutant.sv build/mutant_miters/rtl/east_reset.sv
fault: mutant.sv build/mutant_miters/rtl/east_reset_fault.sv
tests/formal/miter_east_reset.sv
