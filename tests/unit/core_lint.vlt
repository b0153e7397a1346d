`verilator_config
lint_off -rule UNUSEDPARAM -file "*/srr_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/srr_intake.sv" -match "*cmd_data*"
lint_off -rule UNUSEDSIGNAL -file "*/srr_scoreboard.sv" -match "*context_read_data*"
lint_off -rule UNUSEDSIGNAL -file "*/skien_srr.sv" -match "*scan_in*"
