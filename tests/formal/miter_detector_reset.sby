[tasks]
prove
fault

[options]
mode prove
multiclock on
prove: depth 3
fault: depth 30
# The induction took 11 minutes on an idle machine and 28 beside make checks; a time-out fails the target.
timeout 3600

[engines]
smtbmc yices

[script]
read_slang *.v *.sv --top miter_detector_reset
prep -top miter_detector_reset
# the sine table as logic, so that the induction takes its contents as fixed
memory_map
# history registers on the solver's step
formalff -clk2ff w:step %co:+[CLK] t:$dff %i
# both copies start from zeros, as sign-off's own proofs do
zinit -all

[files]
tests/formal/cells.v
tests/formal/kit_models.v
rtl/iex_clock_mux.sv
rtl/iex_reset_sync.sv
rtl/iex_core_seq.sv
rtl/iex_clock_gate.sv
rtl/iex_sram_512x32.sv
rtl/iex_sram_256x32.sv
rtl/iex_sine_table.sv
rtl/iex_cp_detector.sv
prove: mutant.sv build/mutant_miters/rtl/detector_reset.sv
fault: mutant.sv build/mutant_miters/rtl/detector_reset_fault.sv
tests/formal/miter_macro_port.sv
tests/formal/miter_detector_reset.sv
