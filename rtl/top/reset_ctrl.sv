// Reset generation for the rx, tx, table, core and watchdog groups.
// Power-up (PLL unlocked or card reset) asserts every group but the watchdog at once, and
// the host can pulse each of those groups alone. A host pulse is stretched in core_clk, then
// every reset is asserted asynchronously and released through its own synchronizer. The
// table group is released only after its core_clk and clk125 halves have been seen in reset
// together and the SRAM command queue has drained, so no SRAM read can outlive the reset on
// one side only.
module reset_ctrl #(
  parameter int STRETCH_CYCLES = 16,
  parameter int OSC_POR_CYCLES = 16
) (
  input  logic       core_clk,
  input  logic       clk125,
  input  logic       osc_clk,
  input  logic       pll_locked,
  input  logic       card_reset_n,

  // host pulses and port state, core_clk
  input  logic       table_reset_req,
  input  logic       core_reset_req,
  input  logic       tx_reset_req,
  input  logic [7:0] rx_reset_req,
  input  logic [7:0] quarantine,
  input  logic       queue_empty,

  output logic       core_rst,
  output logic       core_rst_host,
  output logic [7:0] core_rst_port,
  output logic [7:0] tx_rst,
  output logic       table_rst_core,
  output logic       table_rst_sram,
  output logic [7:0] rx_rst_req,
  output logic       power_up_rst,
  output logic       osc_rst
);

  localparam int STRETCH_W = $clog2(STRETCH_CYCLES + 1);
  localparam int OSC_POR_W = $clog2(OSC_POR_CYCLES + 1);

  // power-up condition
  logic card_reset_n_sync;

  sync_bits #(.WIDTH(1), .STAGES(2)) card_reset_sync (
    .clk (core_clk),
    .d   (card_reset_n),
    .q   (card_reset_n_sync)
  );

  // The synchronizer flops power up at 0, which reads as card reset asserted until
  // core_clk has run for two cycles with the pin high.
  logic power_up;
  assign power_up = !pll_locked || !card_reset_n_sync;

  logic power_up_core;

  reset_sync power_up_core_sync (
    .clk     (core_clk),
    .rst_in  (power_up),
    .rst_out (power_up_core)
  );

  assign power_up_rst = power_up_core;

  // host request stretchers
  logic [STRETCH_W-1:0] table_count, core_count, tx_count;
  logic [STRETCH_W-1:0] rx_count [8];
  logic table_stretch, core_stretch, tx_stretch;
  logic [7:0] rx_stretch;

  always_ff @(posedge core_clk or posedge power_up_core) begin
    if (power_up_core) begin
      table_count <= '0;
      core_count  <= '0;
      tx_count    <= '0;
    end else begin
      if (table_reset_req)
        table_count <= STRETCH_W'(STRETCH_CYCLES);
      else if (table_count != '0)
        table_count <= table_count - 1'b1;

      if (core_reset_req)
        core_count <= STRETCH_W'(STRETCH_CYCLES);
      else if (core_count != '0)
        core_count <= core_count - 1'b1;

      if (tx_reset_req)
        tx_count <= STRETCH_W'(STRETCH_CYCLES);
      else if (tx_count != '0)
        tx_count <= tx_count - 1'b1;
    end
  end

  for (genvar port = 0; port < 8; port++) begin : rx_stretchers
    always_ff @(posedge core_clk or posedge power_up_core) begin
      if (power_up_core)
        rx_count[port] <= '0;
      else if (rx_reset_req[port])
        rx_count[port] <= STRETCH_W'(STRETCH_CYCLES);
      else if (rx_count[port] != '0)
        rx_count[port] <= rx_count[port] - 1'b1;
    end

    assign rx_stretch[port] = rx_count[port] != '0;
  end

  assign table_stretch = table_count != '0;
  assign core_stretch  = core_count != '0;
  assign tx_stretch    = tx_count != '0;

  // core group
  logic core_hold;

  always_ff @(posedge core_clk or posedge power_up_core) begin
    if (power_up_core)
      core_hold <= 1'b1;
    else
      core_hold <= core_stretch;
  end

  // Each port and the host bus get their own copy of the core reset, and each port one
  // of the tx reset, so every release is a short local net. All copies see the same
  // input and leave reset on the same edge.
  reset_sync core_reset_sync (
    .clk     (core_clk),
    .rst_in  (core_hold || power_up),
    .rst_out (core_rst)
  );

  reset_sync core_host_sync (
    .clk     (core_clk),
    .rst_in  (core_hold || power_up),
    .rst_out (core_rst_host)
  );

  for (genvar port = 0; port < 8; port++) begin : core_copies
    reset_sync core_reset_sync (
      .clk     (core_clk),
      .rst_in  (core_hold || power_up),
      .rst_out (core_rst_port[port])
    );
  end

  // tx group
  logic tx_hold;

  always_ff @(posedge core_clk or posedge power_up_core) begin
    if (power_up_core)
      tx_hold <= 1'b1;
    else
      tx_hold <= tx_stretch;
  end

  for (genvar port = 0; port < 8; port++) begin : tx_copies
    reset_sync tx_reset_sync (
      .clk     (clk125),
      .rst_in  (tx_hold || power_up),
      .rst_out (tx_rst[port])
    );
  end

  // rx groups, synchronized into rx_clk inside each MAC
  always_ff @(posedge core_clk or posedge power_up_core) begin
    if (power_up_core)
      rx_rst_req <= '1;
    else
      rx_rst_req <= rx_stretch | quarantine;
  end

  // table group
  // table_hold stays set until both halves are in reset at once and the queue is idle.
  // The clk125 half is seen through a synchronizer, so its state is two cycles old, but it
  // cannot leave reset while table_hold is still set.
  logic table_hold;
  logic table_rst_sram_seen;
  logic table_release;

  sync_bits #(.WIDTH(1), .STAGES(2)) table_sram_state_sync (
    .clk (core_clk),
    .d   (table_rst_sram),
    .q   (table_rst_sram_seen)
  );

  assign table_release = table_rst_core && table_rst_sram_seen && queue_empty && !table_stretch;

  always_ff @(posedge core_clk or posedge power_up_core) begin
    if (power_up_core)
      table_hold <= 1'b1;
    else if (table_stretch)
      table_hold <= 1'b1;
    else if (table_release)
      table_hold <= 1'b0;
  end

  reset_sync table_core_reset_sync (
    .clk     (core_clk),
    .rst_in  (table_hold || power_up),
    .rst_out (table_rst_core)
  );

  reset_sync table_sram_reset_sync (
    .clk     (clk125),
    .rst_in  (table_hold || power_up),
    .rst_out (table_rst_sram)
  );

  // watchdog group
  // The counter has no reset input. Its initial value is loaded when the device is
  // configured, and that is the only power-on event the oscillator domain has.
  // verilator lint_off PROCASSINIT
  logic [OSC_POR_W-1:0] osc_por_count = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge osc_clk) begin
    if (osc_por_count != OSC_POR_W'(OSC_POR_CYCLES))
      osc_por_count <= osc_por_count + 1'b1;
  end

  assign osc_rst = osc_por_count != OSC_POR_W'(OSC_POR_CYCLES);

`ifdef ACKF_ASSERT
  // table halves leave reset only after being held together
  logic table_rst_core_prev;

  always_ff @(posedge core_clk) begin
    table_rst_core_prev <= table_rst_core;
    if (table_rst_core_prev && !table_rst_core && !power_up)
      assert (!table_hold)
        else $error("table reset released on the core side while still held");
  end
`endif

endmodule
