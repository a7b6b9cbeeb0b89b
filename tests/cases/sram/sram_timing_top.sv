// Placement harness for timing sram_ctrl on its own SRAM pins
module sram_timing_top (
  input  logic        clk125, core_clk, table_rst,
  output logic [18:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n,
  input  logic        sram_clk_fb,
  output logic        response_parity, queue_empty
);

  logic core_rst, sram_rst;

  reset_sync core_reset (.clk(core_clk), .rst_in(table_rst), .rst_out(core_rst));
  reset_sync sram_reset (.clk(clk125),   .rst_in(table_rst), .rst_out(sram_rst));

  // pseudo-random commands
  logic [31:0] lfsr;
  logic [7:0]  tag;
  logic        cmd_ready;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      lfsr <= 32'h1;
      tag  <= '0;
    end else begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      if (lfsr[0] & cmd_ready) tag <= tag + 1'b1;
    end
  end

  logic        rsp_valid;
  logic [71:0] rsp_data;
  logic [7:0]  rsp_tag;
  logic [1:0]  rsp_epoch;

  sram_ctrl controller (
    .core_clk, .core_table_rst(core_rst), .clk125, .sram_table_rst(sram_rst),
    .cmd_valid(lfsr[0]), .cmd_ready, .cmd_write(lfsr[1]), .cmd_addr(lfsr[20:2]),
    .cmd_wdata({lfsr[23:0], lfsr[31:8], lfsr[27:4]}), .cmd_tag(tag), .cmd_epoch(lfsr[3:2]),
    .rsp_valid, .rsp_data, .rsp_tag, .rsp_epoch, .queue_empty,
    .sram_a, .sram_dq, .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk_fb
  );

  always_ff @(posedge core_clk) response_parity <= rsp_valid & ^{rsp_data, rsp_tag, rsp_epoch};

endmodule
