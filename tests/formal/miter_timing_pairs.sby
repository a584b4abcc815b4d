[tasks]
prove
fault

[options]
mode prove
multiclock on
timeout 600

[engines]
abc pdr

[script]
prove: read_slang *.v *.sv --top miter_timing_pairs
fault: read_slang -D PLANTED_FAULT *.v *.sv --top miter_timing_pairs
prep -top miter_timing_pairs
# history registers on the solver's step
formalff -clk2ff w:step %co:+[CLK] t:$dff %i
# the design starts from zeros, as sign-off's own proofs do
zinit -all

[files]
tests/formal/cells.v
tests/formal/kit_models.v
rtl/iex_clock_mux.sv
rtl/iex_reset_sync.sv
rtl/iex_core_seq.sv
rtl/iex_clock_gate.sv
tests/formal/miter_timing_pairs.sv
