// SRAM controller for the flow table
// verilator lint_off UNUSEDPARAM
module sram_ctrl #(
  parameter int CAPTURE_LATENCY = 3
) (
  input  logic        core_clk, core_table_rst, clk125, sram_table_rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [18:0] cmd_addr,
  input  logic [71:0] cmd_wdata,
  input  logic [7:0]  cmd_tag,
  input  logic [1:0]  cmd_epoch,
  output logic        rsp_valid,
  output logic [71:0] rsp_data,
  output logic [7:0]  rsp_tag,
  output logic [1:0]  rsp_epoch,
  output logic        queue_empty,
  output logic [18:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n,
  input  logic        sram_clk_fb
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{core_clk, core_table_rst, clk125, sram_table_rst, cmd_valid, cmd_write,
                           cmd_addr, cmd_wdata, cmd_tag, cmd_epoch, sram_dq, sram_clk_fb};
  // verilator lint_on UNUSEDSIGNAL

  assign cmd_ready   = 1'b0;
  assign rsp_valid   = 1'b0;
  assign rsp_data    = '0;
  assign rsp_tag     = '0;
  assign rsp_epoch   = '0;
  assign queue_empty = 1'b1;
  assign sram_a      = '0;
  assign sram_dq     = 'z;
  assign sram_clk    = 1'b0;
  assign sram_ce_n   = 1'b1;
  assign sram_we_n   = 1'b1;
  assign sram_adv_ld = 1'b0;
  assign sram_oe_n   = 1'b1;

endmodule
