// Host watchdog and relay drive on the on-chip oscillator.
// Every WATCHDOG write flips restart_toggle in core_clk; the flip restarts the
// millisecond count here and loads the period from WATCHDOG_PERIOD. If the count
// reaches the period, or the PLL loses lock, all four relays drop at once. Only
// power-on resets the watchdog, which then counts as lapsed until the first restart,
// so the card stays in bypass until the host is running.
module watchdog #(
  parameter int TICKS_PER_MS = 2422
) (
  input  logic        osc_clk, osc_rst,
  input  logic        restart_toggle,      // core_clk
  input  logic [15:0] period_ms,           // core_clk, stable whenever restart_toggle flips
  input  logic [3:0]  relay_request,       // core_clk
  input  logic        pll_locked,          // asynchronous
  output logic        lapsed,
  output logic [3:0]  relay
);

  localparam int TICK_W = $clog2(TICKS_PER_MS + 1);

  logic       toggle_sync, toggle_last, locked_sync;
  logic [3:0] request_sync;

  sync_bits #(.WIDTH(6), .STAGES(2)) input_sync (
    .clk(osc_clk), .d({restart_toggle, pll_locked, relay_request}),
    .q({toggle_sync, locked_sync, request_sync})
  );

  // millisecond count since the last restart
  logic [TICK_W-1:0] tick_count;
  logic [15:0]       elapsed_ms, period, elapsed_next;
  logic              restart, ms_end;

  assign restart      = toggle_sync ^ toggle_last;
  assign ms_end       = tick_count == TICK_W'(TICKS_PER_MS - 1);
  assign elapsed_next = elapsed_ms + 16'(ms_end);

  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) begin
      toggle_last <= 1'b0;
      tick_count  <= '0;
      elapsed_ms  <= '0;
      period      <= 16'd1000;
      lapsed      <= 1'b1;
    end else begin
      toggle_last <= toggle_sync;
      // Lapsed is set on the edge that the period runs out, and a period of 0 has run
      // out at its restart. The relay register samples lapsed, so a late flag would let
      // the relays rise for a cycle.
      if (restart) begin
        tick_count <= '0;
        elapsed_ms <= '0;
        period     <= period_ms;
        lapsed     <= period_ms == 16'd0;
      end else if (!lapsed) begin
        tick_count <= ms_end ? '0 : tick_count + 1'b1;
        elapsed_ms <= elapsed_next;
        lapsed     <= elapsed_next >= period;
      end
    end
  end

  // relay drive
  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) relay <= '0;
    else         relay <= (lapsed | ~locked_sync) ? 4'b0 : request_sync;
  end

endmodule
