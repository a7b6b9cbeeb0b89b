`verilator_config
// package constants that one unit does not use
lint_off -rule UNUSEDPARAM -file "*ackf_pkg.sv"
