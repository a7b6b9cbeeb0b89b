// Unit testbench of host_bus with an SPI host on its own 12.5 MHz clock
`timescale 1ns/1ps

module host_bus_tb;

  parameter real SCK_HALF  = 40.0;
  parameter real CORE_HALF = 6.667;
  parameter real OSC_HALF  = 206.45;   // 310 MHz / 128
  parameter int  SEED      = 1;

  localparam int CYCLES_PER_MS    = 75;    // scaled millisecond for simulation
  localparam int OSC_TICKS_PER_MS = 24;

  logic core_clk = 1'b0, osc_clk = 1'b0;
  logic core_clock_run = 1'b1;

  initial begin
    #1.3;
    forever #(CORE_HALF) if (core_clock_run) core_clk = ~core_clk;
  end
  always #(OSC_HALF) osc_clk = ~osc_clk;

  // device under test
  logic         core_rst = 1'b1, osc_rst = 1'b1;
  logic         spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic         spi_miso, spi_miso_oe, host_int_n;
  logic         filter_en, learn_en, learn_active, epoch_run;
  logic [5:0]   policy;
  logic [3:0]   server_wscale;
  logic [15:0]  epoch_period_ms;
  logic [255:0] hash_seed, secret_cur, secret_prev;
  logic [15:0]  slot_cur, slot_prev;
  logic         prev_valid, flush_req;
  logic         table_reset_req, core_reset_req, tx_reset_req;
  logic [7:0]   rx_reset_req;
  logic [1:0]   mdc, mdio_out, mdio_oe, mdio_in = 2'b10;
  logic [7:0]   phy_reset, led;
  logic         pll_locked = 1'b1, table_ready = 1'b1, flush_busy = 1'b0;
  logic [7:0]   quarantine = 8'hFF, link_up = 8'h00, rxc_present = 8'h00;
  logic [127:0] port_event = '0;
  logic [87:0]  rx_bytes = '0;
  logic [15:0]  engine_event = '0;
  logic [3:0]   relay_request, relay;

  host_bus #(.CYCLES_PER_MS(CYCLES_PER_MS), .OSC_TICKS_PER_MS(OSC_TICKS_PER_MS)) dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("%t FAIL %s: got %h want %h", $realtime, what, got, want);
    end
  endtask

  // SPI host, mode 0
  task automatic spi_frame(input logic [63:0] out_bits, input int bits, output logic [63:0] in_bits);
    in_bits = '0;
    spi_cs_n = 1'b0;
    #(SCK_HALF + $urandom_range(7));
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      in_bits[i] = spi_miso;
      #(SCK_HALF + $urandom_range(3));
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCK_HALF);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] ignored;
    spi_frame({8'h00, 8'h02, address, data}, 56, ignored);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] in_bits;
    spi_frame({8'h03, address, 8'h00, 32'h0}, 64, in_bits);
    data = in_bits[31:0];
  endtask

  // MISO must change 2 to 4 core cycles after an SCK rising edge
  realtime last_rise = 0;
  int miso_timing_errors = 0;

  always @(posedge spi_sck) last_rise = $realtime;
  always @(spi_miso) begin
    if (!spi_cs_n && spi_miso_oe && last_rise > 0) begin
      if ($realtime - last_rise < 2 * 2 * CORE_HALF - 0.1 || $realtime - last_rise > 4 * 2 * CORE_HALF + 0.1) begin
        miso_timing_errors++;
        errors++;
        $display("%t FAIL MISO changed %0.1f ns after SCK rise", $realtime, $realtime - last_rise);
      end
    end
  end

  // pulse capture
  int table_resets = 0, core_resets = 0, tx_resets = 0, flushes = 0;
  logic [7:0] rx_resets_seen = '0;

  always @(posedge core_clk) if (!core_rst) begin
    if (table_reset_req) table_resets++;
    if (core_reset_req)  core_resets++;
    if (tx_reset_req)    tx_resets++;
    if (flush_req)       flushes++;
    rx_resets_seen |= rx_reset_req;
  end

  // relay drop must be simultaneous
  always @(relay) begin
    if (relay != 4'h0 && relay != relay_request && $realtime > 0) begin
      errors++;
      $display("%t FAIL relays %b do not follow requests %b", $realtime, relay, relay_request);
    end
  end

  // counter reference
  logic [31:0] port_reference [8][14];
  logic [31:0] engine_reference [12];
  logic        events_on = 1'b0;

  initial begin
    for (int p = 0; p < 8; p++) for (int n = 0; n < 14; n++) port_reference[p][n] = 0;
    for (int n = 0; n < 12; n++) engine_reference[n] = 0;
  end

  int next_event [8][14];
  initial for (int p = 0; p < 8; p++) for (int n = 0; n < 14; n++) next_event[p][n] = 0;

  always @(posedge core_clk) begin
    port_event   <= '0;
    engine_event <= '0;
    if (events_on && !core_rst) begin
      for (int p = 0; p < 8; p++) begin
        for (int n = 0; n < 14; n++) begin
          // at most one event per counter in 50 cycles, and bursts on counter 13
          if (next_event[p][n] > 0) next_event[p][n]--;
          else if ($urandom_range(99) < 30 || (n == 13 && $urandom_range(99) < 5)) begin
            port_event[16 * p + n] <= 1'b1;
            if (n == 1) begin
              rx_bytes[11 * p +: 11] <= 11'($urandom_range(1522, 64));
              port_reference[p][n] = port_reference[p][n] + 0;
            end else begin
              port_reference[p][n] = port_reference[p][n] + 1;
            end
            next_event[p][n] = (n == 13) ? 0 : 50;
          end
        end
      end
      for (int n = 0; n < 12; n++) begin
        if ($urandom_range(99) < 60) begin
          engine_event[n] <= 1'b1;
          engine_reference[n] = engine_reference[n] + 1;
        end
      end
    end
  end

  // bytes are added with the event bit, read back from the bus
  always @(posedge core_clk) begin
    for (int p = 0; p < 8; p++)
      if (port_event[16 * p + 1]) port_reference[p][1] = port_reference[p][1] + rx_bytes[11 * p +: 11];
  end

  task automatic check_counters(input string phase);
    logic [31:0] value;
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 14; n++) begin
        spi_read(16'h0100 + 16'(16 * p + n), value);
        check($sformatf("%s port %0d counter %0d", phase, p, n), value, port_reference[p][n]);
      end
    for (int n = 0; n < 12; n++) begin
      spi_read(16'h0200 + 16'(n), value);
      check($sformatf("%s engine counter %0d", phase, n), value, engine_reference[n]);
    end
  endtask

  // stimulus
  logic [31:0] value;
  realtime drop_start;
  int seed_value = SEED;

  initial begin
    void'($urandom(seed_value));
    repeat (4) @(posedge osc_clk);
    osc_rst = 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (10) @(posedge core_clk);

    // reset values
    spi_read(16'h0000, value); check("ID", value, 32'hACF10001);
    spi_read(16'h0001, value); check("CONTROL", value, 0);
    spi_read(16'h0004, value); check("POLICY", value, 32'h23);
    spi_read(16'h0005, value); check("SERVER_WSCALE", value, 7);
    spi_read(16'h0006, value); check("EPOCH_PERIOD", value, 10000);
    spi_read(16'h0009, value); check("WATCHDOG_PERIOD", value, 1000);
    spi_read(16'h000A, value); check("RELAY", value, 0);
    spi_read(16'h000C, value); check("LEARN_PERIOD", value, 0);
    spi_read(16'h000D, value); check("MDIO", value, 32'h80);
    spi_read(16'h000E, value); check("PHY_RESET", value, 32'hFF);
    spi_read(16'h000F, value); check("LED", value, 0);
    spi_read(16'h0022, value); check("SLOT_CURRENT", value, 0);
    spi_read(16'h0023, value); check("IRQ_STATUS", value, 0);
    spi_read(16'h0002, value); check("STATUS", value, 32'h1B);
    check("relays at power-on", relay, 0);
    check("host_int_n", host_int_n, 1);

    // read and write back
    spi_write(16'h0004, 32'h15);      spi_read(16'h0004, value); check("POLICY write", value, 32'h15);
    check("policy port", policy, 6'h15);
    spi_write(16'h0005, 32'hFFFF_FFF3); spi_read(16'h0005, value); check("SERVER_WSCALE write", value, 3);
    spi_write(16'h0006, 32'h1234_5678); check("epoch period port", epoch_period_ms, 16'h5678);
    spi_write(16'h000F, 32'hA5);      check("led port", led, 8'hA5);
    spi_write(16'h000E, 32'h0F);      check("phy reset port", phy_reset, 8'h0F);
    spi_write(16'h000D, 32'h77);      check("mdio pins", {mdio_oe, mdio_out, mdc}, 6'b11_11_11);
    spi_read(16'h000D, value);        check("MDIO read", value, 32'hF7);
    for (int j = 0; j < 8; j++) spi_write(16'h0010 + 16'(j), 32'h1111_1111 * (j + 1));
    check("hash seed word 0", hash_seed[31:0], 32'h1111_1111);
    check("hash seed word 7", hash_seed[255:224], 32'h8888_8888);
    spi_read(16'h0013, value); check("HASH_SEED3", value, 32'h4444_4444);
    spi_write(16'h0001, 32'h3);       check("filter and learn enable", {learn_en, filter_en}, 2'b11);

    // secret and slot commit
    for (int j = 0; j < 8; j++) spi_write(16'h0018 + 16'(j), 32'hA000_0000 + j);
    spi_write(16'h0020, 32'h0042);
    check("secret before commit", secret_cur[31:0], 0);
    spi_write(16'h0021, 1);
    check("secret after commit", secret_cur[255:224], 32'hA000_0007);
    check("slot after commit", slot_cur, 16'h42);
    check("prev valid", prev_valid, 1);
    spi_write(16'h0018, 32'hB000_0000);
    spi_write(16'h0020, 32'h0043);
    spi_write(16'h0021, 1);
    check("previous secret", secret_prev[31:0], 32'hA000_0000);
    check("current secret", secret_cur[31:0], 32'hB000_0000);
    spi_read(16'h0022, value); check("SLOT_CURRENT after two commits", value, 32'h0042_0043);

    // pulses
    spi_write(16'h0003, 32'h0000_A507);
    repeat (3) @(posedge core_clk);
    check("reset pulses", {table_resets, core_resets, tx_resets}, {32'd1, 32'd1, 32'd1});
    check("rx reset pulses", rx_resets_seen, 8'hA5);
    spi_write(16'h0007, 1);
    flush_busy = 1'b1;
    spi_write(16'h0007, 1);
    check("flush pulses, one refused", flushes, 1);

    // interrupts
    spi_write(16'h0001, 32'h7);
    quarantine = 8'hFE;
    repeat (3) @(posedge core_clk);
    flush_busy = 1'b0;
    repeat (3) @(posedge core_clk);
    spi_read(16'h0023, value); check("IRQ_STATUS quarantine and flush done", value, 32'h5);
    check("host_int_n asserted", host_int_n, 0);
    spi_write(16'h0023, 32'h1);
    spi_read(16'h0023, value); check("IRQ_STATUS after clearing bit 0", value, 32'h4);
    spi_write(16'h0023, 32'h4);
    check("host_int_n released", host_int_n, 1);

    // counters
    events_on = 1'b1;
    repeat (3000) @(posedge core_clk);
    events_on = 1'b0;
    repeat (300) @(posedge core_clk);
    spi_write(16'h0030, 1);
    check_counters("first snapshot");
    events_on = 1'b1;
    repeat (2000) @(posedge core_clk);
    events_on = 1'b0;
    repeat (300) @(posedge core_clk);
    spi_write(16'h0030, 1);
    check_counters("second snapshot");

    // watchdog: relays follow requests while the host writes WATCHDOG
    spi_write(16'h0009, 5);
    spi_write(16'h000A, 32'hF);
    check("relays before first restart", relay, 0);
    spi_write(16'h0008, 0);
    repeat (20) @(posedge osc_clk);
    check("relays energized", relay, 4'hF);
    spi_read(16'h0002, value); check("STATUS inline", value & 32'h18, 0);
    for (int k = 0; k < 20; k++) begin
      #(3 * OSC_TICKS_PER_MS * 2 * OSC_HALF);
      spi_write(16'h0008, 0);
      if (relay != 4'hF) begin
        errors++;
        $display("%t FAIL relays dropped while the watchdog was restarted", $realtime);
      end
    end

    // lapse: no restart for the period
    drop_start = $realtime;
    wait (relay == 4'h0);
    $display("watchdog lapse dropped the relays %0.1f us after the last restart", ($realtime - drop_start) / 1000.0);
    if ($realtime - drop_start < 5 * OSC_TICKS_PER_MS * 2 * OSC_HALF ||
        $realtime - drop_start > 6 * OSC_TICKS_PER_MS * 2 * OSC_HALF) begin
      errors++;
      $display("FAIL lapse time out of range");
    end
    repeat (10) @(posedge core_clk);
    spi_read(16'h0002, value); check("STATUS lapsed and bypass", value & 32'h18, 32'h18);
    spi_read(16'h0023, value); check("IRQ watchdog lapsed", value & 2, 2);
    check("epoch stops in bypass", epoch_run, 0);

    // return from bypass starts the learning interval
    spi_write(16'h000C, 4);
    spi_write(16'h0008, 0);
    wait (relay == 4'hF);
    repeat (5) @(posedge core_clk);
    check("learning active after return", learn_active, 1);
    check("epoch runs inline", epoch_run, 1);
    repeat (5 * CYCLES_PER_MS + 10) @(posedge core_clk);
    check("learning ends after its period", learn_active, 0);

    // PLL loss drops every relay, and the core clock stops with it
    spi_write(16'h0008, 0);
    repeat (5) @(posedge osc_clk);
    drop_start = $realtime;
    pll_locked = 1'b0;
    core_clock_run = 1'b0;
    wait (relay == 4'h0);
    $display("PLL loss dropped the relays %0.1f ns later", $realtime - drop_start);
    if ($realtime - drop_start > 5 * 2 * OSC_HALF) begin
      errors++;
      $display("FAIL relay drop after PLL loss too slow");
    end
    #(10 * OSC_TICKS_PER_MS * 2 * OSC_HALF);
    check("relays stay down without core_clk", relay, 0);
    core_clock_run = 1'b1;
    pll_locked = 1'b1;
    repeat (10) @(posedge core_clk);

    // core reset in the middle of a write, then an access in the first cycle after it
    fork
      spi_write(16'h000F, 32'h3C);
      begin
        #(30 * 2 * SCK_HALF);
        @(posedge core_clk);
        core_rst <= 1'b1;
      end
    join
    check("write cut by reset is lost", led, 8'h00);
    @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge core_clk);
    spi_write(16'h000F, 32'h5A);
    check("first write after reset", led, 8'h5A);
    spi_read(16'h0004, value); check("POLICY after core reset", value, 32'h23);
    spi_read(16'h000F, value); check("LED read after reset", value, 32'h5A);

    // reset while CS is low: the slave waits for the next frame
    spi_cs_n = 1'b0;
    @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (2) @(posedge core_clk);
    for (int i = 0; i < 20; i++) begin
      #(SCK_HALF) spi_sck = 1'b1;
      #(SCK_HALF) spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    #(4 * SCK_HALF);
    spi_read(16'h0000, value); check("ID after a reset inside a frame", value, 32'hACF10001);

    $display("host_bus_tb: %0d checks, %0d errors, MISO timing errors %0d", checks, errors, miso_timing_errors);
    if (errors == 0 && checks > 200) $display("PASS host_bus_tb");
    else $display("FAIL host_bus_tb");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL host_bus_tb: timeout");
    $finish;
  end

endmodule
