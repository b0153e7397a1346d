`verilator_config
lint_off -rule UNUSEDPARAM -file "*/srr_pkg.sv"
