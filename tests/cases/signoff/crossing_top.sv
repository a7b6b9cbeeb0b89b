// Small three-clock design for the crossing check, with the same PLL and crossing library as the card.
// With UNSYNCHRONIZED defined, a core_clk register also feeds clk125 logic directly.
module crossing_top (
  input  logic ref_clk,
  input  logic rx_clk,
  output logic core_parity,
  output logic sram_parity,
  output logic toggle_seen
);

  // clocks
  logic clk125, core_clk, pll_locked;

  // verilator lint_off PINCONNECTEMPTY
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (10),
    .CLKOS_CPHASE (9)
  ) pll (
    .CLKI (ref_clk), .CLKFB (clk125), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b1), .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (clk125), .CLKOS (core_clk),
    .CLKOS2 (), .CLKOS3 (), .LOCK (pll_locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // resets
  logic core_rst, rx_rst, sram_rst;

  reset_sync core_reset (.clk(core_clk), .rst_in(!pll_locked), .rst_out(core_rst));
  reset_sync rx_reset   (.clk(rx_clk),   .rst_in(core_rst),    .rst_out(rx_rst));
  reset_sync sram_reset (.clk(clk125),   .rst_in(!pll_locked), .rst_out(sram_rst));

  // rx_clk to core_clk, block RAM
  logic [7:0] rx_data;
  logic       rx_write;
  logic       core_read;
  logic [7:0] core_data;
  logic       core_empty;
  logic [7:0] sram_data;

  // verilator lint_off UNUSEDSIGNAL
  logic        rx_full;
  logic [10:0] rx_free, rx_count;
  logic        command_full;
  logic [4:0]  command_free, command_count;
  // verilator lint_on UNUSEDSIGNAL

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(10)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rx_write), .wr_data(rx_data),
    .wr_full(rx_full), .wr_free(rx_free),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(core_read), .rd_data(core_data),
    .rd_empty(core_empty), .rd_count(rx_count)
  );

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) rx_data <= '0;
    else        rx_data <= rx_data + 1'b1;
  end

  assign rx_write  = !rx_full;
  assign core_read = !core_empty && !command_full;

  always_ff @(posedge core_clk) core_parity <= ^core_data;

  // core_clk to clk125, distributed RAM
  logic       command_empty;
  logic [7:0] command_head;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) command_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(core_read), .wr_data(core_data),
    .wr_full(command_full), .wr_free(command_free),
    .rd_clk(clk125), .rd_rst(sram_rst), .rd_en(!command_empty), .rd_data(command_head),
    .rd_empty(command_empty), .rd_count(command_count)
  );

  // clk125 to core_clk, toggle
  logic toggle, toggle_synced;

  always_ff @(posedge clk125 or posedge sram_rst) begin
    if (sram_rst)            toggle <= 1'b0;
    else if (!command_empty) toggle <= ~toggle;
  end

  sync_bits #(.WIDTH(1)) toggle_sync (.clk(core_clk), .d(toggle), .q(toggle_synced));

  always_ff @(posedge core_clk) toggle_seen <= toggle_synced;

`ifdef UNSYNCHRONIZED
  // core_clk register read straight from clk125
  logic [7:0] core_last;

  always_ff @(posedge core_clk) core_last <= core_data;
  always_ff @(posedge clk125)   sram_data <= command_head ^ core_last;
`else
  always_ff @(posedge clk125)   sram_data <= command_head;
`endif

  always_ff @(posedge clk125) sram_parity <= ^sram_data;

endmodule
