`verilator_config

// register address bits 1:0 and write data above the coefficient width are ignored
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/gridder.sv" -match "*'reg_addr'?1:0?"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/gridder.sv" -match "*'reg_wdata'?31:18?"

// chain 8 is stitched through the clk_reg flops after placement
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/gridder.sv" -match "*'scan_in'?8?"

// a return path without register stages is a wire
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/gridder_pipe.sv" -match "*'clk'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/gridder_pipe.sv" -match "*'rst_n'*"

// rst_core_n has a synchronous synchronizer in clk_core and an asynchronous one in clk_reg
lint_off -rule SYNCASYNCNET -file "*/rtl/top/gridder.sv" -match "*'rst_core_n'*"
