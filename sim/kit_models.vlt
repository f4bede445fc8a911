`verilator_config

// Silence lint inside the PDK models
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
