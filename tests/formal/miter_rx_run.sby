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
read_slang *.sv --top miter_rx_run
prep -top miter_rx_run
# both copies start from zeros, as sign-off's own proofs do
zinit -all

[files]
rtl/iex_rx.sv
prove: mutant.sv build/mutant_miters/rtl/rx_run.sv
fault: mutant.sv build/mutant_miters/rtl/rx_run_fault.sv
tests/formal/miter_rx_run.sv
