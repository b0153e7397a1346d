`verilator_config
lint_off -rule UNUSEDPARAM -file "*/srr_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/srr_regfile.sv" -match "*apb_pwdata*"
