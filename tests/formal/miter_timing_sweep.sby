[tasks]
prove
fault

[options]
mode prove
multiclock on
prove: depth 3
fault: depth 30
timeout 1800

[engines]
smtbmc yices

[script]
read_slang *.v *.sv --top miter_timing_sweep
prep -top miter_timing_sweep
# both copies start from zeros, as sign-off's own proofs do
zinit -all

[files]
tests/formal/kit_models.v
rtl/iex_sram_256x32.sv
rtl/iex_timing_loop.sv
prove: mutant.sv build/mutant_miters/rtl/timing_sweep.sv
fault: mutant.sv build/mutant_miters/rtl/timing_sweep_fault.sv
tests/formal/miter_macro_port.sv
tests/formal/miter_timing_sweep.sv
