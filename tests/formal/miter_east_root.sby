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
read_slang cells.v kit_models.v rtl/*.sv mutant.sv miter_east_root.sv --top miter_east_root
prep -top miter_east_root

[files]
tests/formal/cells.v
tests/formal/kit_models.v
rtl
prove: mutant.sv build/mutant_miters/rtl/east_root.sv
fault: mutant.sv build/mutant_miters/rtl/east_root_fault.sv
tests/formal/miter_east_root.sv
