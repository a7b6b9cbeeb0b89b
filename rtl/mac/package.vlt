`verilator_config
// The shared package holds constants for every unit, so most are unused in any one lint run
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ackf_pkg.sv"
