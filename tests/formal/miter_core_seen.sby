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
prove: read_slang *.v *.sv --top miter_core_seen
fault: read_slang -D PLANTED_FAULT *.v *.sv --top miter_core_seen
prep -top miter_core_seen
# history registers on the solver's step
formalff -clk2ff w:step %co:+[CLK] t:$dff %i
# both copies start from zeros, as sign-off's own proofs do
zinit -all

[files]
tests/formal/cells.v
tests/formal/kit_models.v
rtl/iex_clock_mux.sv
rtl/iex_reset_sync.sv
rtl/iex_rx.sv
mutant.sv build/mutant_miters/rtl/core_seen.sv
tests/formal/miter_core_seen.sv
