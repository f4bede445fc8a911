[options]
mode prove
multiclock on
depth 6

[engines]
smtbmc z3

[script]
read_verilog -sv -formal sync2.sv rst_sync.sv regif.sv
prep -top regif

[files]
sync2.sv
rst_sync.sv
regif.sv
