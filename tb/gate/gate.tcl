# Synthesis of ackf_top for the gate-level smoke test, run as: yosys -c tb/gate/gate.tcl
yosys -import

set out $::env(ACKF_GATE_OUT)
set files [split [string trim [read [open $::env(ACKF_RTL_LIST)]]] "\n"]

# The link-good time is shortened as in the RTL testbench, so bring-up takes
# microseconds. Everything else is the production synthesis.
read_slang -D SYNTHESIS syn/ecp5_cells.sv {*}$files --top ackf_top -G LINK_GOOD_CYCLES=1500
hierarchy -check -top ackf_top
setattr -set keep 1 {w:*.stages} %ci1 {t:$aldff} {t:$adff} {t:$dff} %u %i
synth_ecp5 -top ackf_top -abc9

# The library's TRELLIS_IO tests its enable against z, which Verilator cannot
# simulate, so the I/O buffers go back to the testbench's own BB model.
chtype -set BB t:TRELLIS_IO

tee -o $out/stat.txt stat
write_verilog -noattr $out/netlist.v
