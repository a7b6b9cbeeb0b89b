// Yosys tristate buffer cell that synth_ecp5 leaves on a fabric tristate output
// verilator lint_off DECLFILENAME
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
