// Host SPI register bus, statistics, watchdog and relay drive
module host_bus (
  input  logic         core_clk, core_rst,

  // SPI slave, mode 0
  input  logic         spi_sck, spi_cs_n, spi_mosi,
  output logic         spi_miso, spi_miso_oe,
  output logic         host_int_n,

  // configuration
  output logic         filter_en, learn_en, learn_active, epoch_run,
  output logic [5:0]   policy,
  output logic [3:0]   server_wscale,
  output logic [15:0]  epoch_period_ms,
  output logic [255:0] hash_seed, secret_cur, secret_prev,
  output logic [15:0]  slot_cur, slot_prev,
  output logic         prev_valid,
  output logic         flush_req,

  // reset requests, one core_clk pulse each
  output logic         table_reset_req, core_reset_req, tx_reset_req,
  output logic [7:0]   rx_reset_req,

  // PHY management
  output logic [1:0]   mdc, mdio_out, mdio_oe,
  input  logic [1:0]   mdio_in,
  output logic [7:0]   phy_reset,
  output logic [7:0]   led,

  // status
  input  logic         pll_locked, table_ready, flush_busy,
  input  logic [7:0]   quarantine, link_up, rxc_present,
  input  logic [127:0] port_event,
  input  logic [87:0]  rx_bytes,
  input  logic [15:0]  engine_event,

  // watchdog and relays, on the on-chip oscillator
  input  logic         osc_clk, osc_rst,
  output logic [3:0]   relay_request,
  output logic [3:0]   relay
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{core_clk, core_rst, spi_sck, spi_cs_n, spi_mosi, mdio_in, pll_locked,
                           table_ready, flush_busy, quarantine, link_up, rxc_present, port_event,
                           rx_bytes, engine_event, osc_clk, osc_rst};
  // verilator lint_on UNUSEDSIGNAL

  assign spi_miso        = 1'b0;
  assign spi_miso_oe     = 1'b0;
  assign host_int_n      = 1'b1;
  assign filter_en       = 1'b0;
  assign learn_en        = 1'b0;
  assign learn_active    = 1'b0;
  assign epoch_run       = 1'b0;
  assign policy          = 6'h23;
  assign server_wscale   = 4'd7;
  assign epoch_period_ms = 16'd10000;
  assign hash_seed       = '0;
  assign secret_cur      = '0;
  assign secret_prev     = '0;
  assign slot_cur        = '0;
  assign slot_prev       = '0;
  assign prev_valid      = 1'b0;
  assign flush_req       = 1'b0;
  assign table_reset_req = 1'b0;
  assign core_reset_req  = 1'b0;
  assign tx_reset_req    = 1'b0;
  assign rx_reset_req    = '0;
  assign mdc             = '0;
  assign mdio_out        = '0;
  assign mdio_oe         = '0;
  assign phy_reset       = '1;
  assign led             = '0;
  assign relay_request   = '0;
  assign relay           = '0;

endmodule
