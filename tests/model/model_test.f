--top-module model_selftest
tb/model/tormentil_model_pkg.sv
tb/tormentil_tb_pkg.sv
tests/model/model_selftest.sv
