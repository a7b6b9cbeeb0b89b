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

  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // device under test
  logic         core_rst = 1'b1, osc_rst = 1'b1;
  logic         spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic         spi_miso, spi_miso_oe, host_int_n;
  logic         filter_en, learn_en, learn_active, epoch_run;
  logic [6:0]   policy;
  logic [3:0]   server_wscale;
  logic [15:0]  epoch_period_ms;
  logic [255:0] hash_seed, secret_cur, secret_prev;
  logic [15:0]  slot_cur, slot_prev;
  logic         cur_valid, prev_valid, flush_req;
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
  logic [1:0]   phy_int_n = 2'b11;
  logic [19:0]  capture_rate;
  logic [7:0]   capture_valid = '0, capture_first = '0;
  logic [255:0] capture_data = '0;
  logic [39:0]  capture_pops;
  logic [55:0]  rx_delay;

  localparam logic [55:0] RX_DELAY_RESET = {7'd50, 7'd50, {6{7'd37}}};

  host_bus #(.CYCLES_PER_MS(CYCLES_PER_MS), .OSC_TICKS_PER_MS(OSC_TICKS_PER_MS),
             .RX_DELAY_RESET(RX_DELAY_RESET)) dut (.*);

  // receive path of port 6 with its DELAYF cells, stepped from RX_DELAY6
  logic [7:0] port_six_data;
  logic [3:0] port_six_link;
  logic       port_six_dv, port_six_er;

  rgmii_rx #(.DELAY_STEPS(50)) port_six (
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rx_rst(1'b1), .status_rst(1'b1),
    .delay_clk(core_clk), .delay_rst(core_rst), .delay_taps(rx_delay[42 +: 7]),
    .rx_dv(port_six_dv), .rx_er(port_six_er), .rx_data(port_six_data),
    .link_up(port_six_link[0]), .link_duplex(port_six_link[1]), .link_speed(port_six_link[3:2])
  );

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

  // The watchdog must count as lapsed in every cycle in which its period has run out.
  int watchdog_overruns = 0;

  always @(posedge osc_clk) begin
    if (!osc_rst && !dut.relay_watchdog.lapsed &&
        dut.relay_watchdog.elapsed_ms >= dut.relay_watchdog.period) begin
      watchdog_overruns++;
      if (watchdog_overruns <= 3)
        $display("%t FAIL watchdog not lapsed at %0d ms of a %0d ms period", $realtime,
                 dut.relay_watchdog.elapsed_ms, dut.relay_watchdog.period);
    end
  end

  // oscillator cycles with any relay energized while they are watched
  logic watch_relay = 1'b0;
  int   relay_high_cycles = 0;

  always @(posedge osc_clk) if (watch_relay && relay !== 4'h0) relay_high_cycles++;

  // counter reference
  logic [31:0] port_reference [8][16];
  logic [31:0] engine_reference [13];
  logic        events_on = 1'b0;

  initial begin
    for (int p = 0; p < 8; p++) for (int n = 0; n < 16; n++) port_reference[p][n] = 0;
    for (int n = 0; n < 13; n++) engine_reference[n] = 0;
  end

  int next_event [8][16];
  initial for (int p = 0; p < 8; p++) for (int n = 0; n < 16; n++) next_event[p][n] = 0;

  always @(posedge core_clk) begin
    port_event   <= '0;
    engine_event <= '0;
    if (events_on && !core_rst) begin
      for (int p = 0; p < 8; p++) begin
        for (int n = 0; n < 16; n++) begin
          // at most one event per counter in 50 cycles, and bursts on counters 13 to 15
          if (next_event[p][n] > 0) next_event[p][n]--;
          else if ($urandom_range(99) < 30 || (n >= 13 && $urandom_range(99) < 5)) begin
            port_event[16 * p + n] <= 1'b1;
            if (n == 1) begin
              rx_bytes[11 * p +: 11] <= 11'($urandom_range(1522, 64));
              port_reference[p][n] = port_reference[p][n] + 0;
            end else begin
              port_reference[p][n] = port_reference[p][n] + 1;
            end
            next_event[p][n] = (n >= 13) ? 0 : 50;
          end
        end
      end
      for (int n = 0; n < 13; n++) begin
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
      for (int n = 0; n < 16; n++) begin
        spi_read(16'h0100 + 16'(16 * p + n), value);
        check($sformatf("%s port %0d counter %0d", phase, p, n), value, port_reference[p][n]);
      end
    for (int n = 0; n < 13; n++) begin
      spi_read(16'h0200 + 16'(n), value);
      check($sformatf("%s engine counter %0d", phase, n), value, engine_reference[n]);
    end
  endtask

  // capture stream driver, one beat per cycle on one port
  logic [31:0] record_word [8][16][18];
  int          records_sent [8];
  int          sck_rises = 0;

  initial for (int p = 0; p < 8; p++) records_sent[p] = 0;

  always @(negedge spi_cs_n) sck_rises = 0;
  always @(posedge spi_sck) if (!spi_cs_n) sck_rises++;

  // beats leave on consecutive cycles, and the stream is idle after the last
  task automatic send_beat(input int port, input logic first, input logic [31:0] data);
    @(posedge core_clk);
    capture_valid[port]            <= 1'b1;
    capture_first[port]            <= first;
    capture_data[32 * port +: 32]  <= data;
  endtask

  task automatic end_beats(input int port);
    @(posedge core_clk);
    capture_valid[port] <= 1'b0;
  endtask

  // Send beats 0 to last_beat of a new record of port p, with recognisable contents.
  task automatic send_record(input int port, input int last_beat);
    int slot;
    slot = records_sent[port] % 16;
    record_word[port][slot][0] = 0;
    for (int w = 1; w < 18; w++)
      record_word[port][slot][w] = {8'(port), 8'(records_sent[port]), 8'(w), 8'($urandom())};
    for (int w = 0; w <= last_beat; w++)
      send_beat(port, w == 0, w == 0 ? 32'hDEAD_BEEF : record_word[port][slot][w]);
    end_beats(port);
    if (last_beat == 17) records_sent[port]++;
  endtask

  task automatic finish_record(input int port);
    int slot;
    slot = records_sent[port] % 16;
    send_beat(port, 1'b0, record_word[port][slot][17]);
    end_beats(port);
    records_sent[port]++;
  endtask

  // Read the oldest record of a port and compare words 1 to 17 with what was sent.
  task automatic check_record(input string what, input int port, input int number);
    logic [31:0] word;
    for (int w = 1; w < 18; w++) begin
      spi_read(16'h0400 + 16'(32 * port + w), word);
      check($sformatf("%s, port %0d record %0d word %0d", what, port, number, w), word,
            record_word[port][number % 16][w]);
    end
  endtask

  task automatic capture_and_irq();
    logic [31:0] word, stamp_first, stamp_second;
    longint      cycle_first, cycle_second;
    int          coincided;

    // rate register and its port
    spi_write(16'h0025, 32'hFFFF_FFFF);
    spi_read(16'h0025, word); check("CAPTURE_RATE write", word, 32'hFFFFF);
    check("capture rate port", capture_rate, 20'hFFFFF);
    spi_write(16'h0025, 32'h0005_5555);
    check("capture rate port, every drop", capture_rate, 20'h55555);

    // one record: held, pending, interrupt and its words
    spi_write(16'h0024, 32'h08);
    spi_read(16'h0024, word); check("IRQ_MASK write", word, 32'h08);
    fork
      send_record(3, 17);
      begin
        wait (capture_valid[3]);
        cycle_first = core_cycles;
      end
    join
    repeat (4) @(posedge core_clk);
    spi_read(16'h0023, word); check("IRQ_STATUS record stored", word, 32'h08);
    check("host_int_n for a stored record", host_int_n, 0);
    spi_read(16'h0026, word); check("CAPTURE_PENDING one record", word, 32'h08);
    spi_read(16'h002B, word); check("CAPTURE_HELD3 one record", word, 1);
    spi_read(16'h002A, word); check("CAPTURE_HELD2 none", word, 0);
    check_record("first record", 3, 0);
    spi_read(16'h0400 + 16'(32 * 3), stamp_first);
    spi_read(16'h0400 + 16'(32 * 3 + 18), word); check("word 18 of a record", word, 0);
    spi_read(16'h0400 + 16'(32 * 3 + 31), word); check("word 31 of a record", word, 0);
    spi_read(16'h0400 + 16'(32 * 2 + 1), word); check("record word of an empty port", word, 0);

    // mask: the stored bit stays set but no longer drives host_int_n
    spi_write(16'h0024, 32'h37);
    check("host_int_n with the record bit masked", host_int_n, 1);
    spi_read(16'h0023, word); check("IRQ_STATUS keeps a masked bit", word, 32'h08);
    spi_write(16'h0023, 32'h08);
    spi_read(16'h0023, word); check("IRQ_STATUS record bit cleared", word, 0);

    // the time stamp counts core cycles between records
    fork
      send_record(3, 17);
      begin
        wait (capture_valid[3]);
        cycle_second = core_cycles;
      end
    join
    repeat (4) @(posedge core_clk);
    spi_read(16'h002B, word); check("CAPTURE_HELD3 two records", word, 2);
    spi_write(16'h0027, 32'h08);
    check("pop count port 3 after a pop", capture_pops[15 +: 5], 1);
    spi_read(16'h002B, word); check("CAPTURE_HELD3 after a pop", word, 1);
    check_record("second record after the pop", 3, 1);
    spi_read(16'h0400 + 16'(32 * 3), stamp_second);
    check("time stamp difference", stamp_second - stamp_first, 32'(cycle_second - cycle_first));
    spi_write(16'h0027, 32'h08);
    spi_write(16'h0027, 32'h08);
    check("pop of an empty port is ignored", capture_pops[15 +: 5], 2);
    spi_read(16'h0026, word); check("CAPTURE_PENDING after the last pop", word, 0);
    spi_read(16'h0400 + 16'(32 * 3 + 1), word); check("record word after the last pop", word, 0);

    // full store: sixteen records on port 5, then popped in order
    for (int k = 0; k < 16; k++) send_record(5, 17);
    repeat (4) @(posedge core_clk);
    spi_read(16'h002D, word); check("CAPTURE_HELD5 full", word, 16);
    spi_read(16'h0026, word); check("CAPTURE_PENDING port 5", word, 32'h20);
    for (int k = 0; k < 16; k++) begin
      spi_read(16'h0400 + 16'(32 * 5 + 1), word);
      check($sformatf("oldest record of a full store, pop %0d", k), word, record_word[5][k][1]);
      spi_read(16'h0400 + 16'(32 * 5 + 17), word);
      check($sformatf("last word of record %0d", k), word, record_word[5][k][17]);
      spi_write(16'h0027, 32'h20);
    end
    spi_read(16'h002D, word); check("CAPTURE_HELD5 emptied", word, 0);
    check("pop count port 5 after sixteen pops", capture_pops[25 +: 5], 16);

    // a pop and a record stored on one port in the same cycle
    coincided = 0;
    for (int offset = 0; offset < 8; offset++) begin
      send_record(6, 17);
      repeat (4) @(posedge core_clk);
      fork
        spi_write(16'h0027, 32'h40);
        begin
          wait (sck_rises == 50);
          send_record(6, 16);
          wait (sck_rises == 56);
          repeat (offset) @(posedge core_clk);
          finish_record(6);
        end
        begin
          repeat (600) begin
            @(posedge core_clk);
            if (dut.store.complete[6] && dut.store.ports[6].popped) coincided++;
          end
        end
      join
      spi_read(16'h002E, word); check($sformatf("CAPTURE_HELD6, pop and store at offset %0d", offset), word, 1);
      spi_read(16'h0400 + 16'(32 * 6 + 1), word);
      check("record stored beside a pop", word, record_word[6][(records_sent[6] - 1) % 16][1]);
      spi_write(16'h0027, 32'h40);
    end
    if (coincided == 0) begin
      errors++;
      $display("FAIL no pop met a stored record in the same cycle");
    end

    // PHY interrupts: level-set status bits and the STATUS pins
    spi_write(16'h0024, 32'h3F);
    spi_write(16'h0023, 32'h08);
    phy_int_n = 2'b10;
    repeat (4) @(posedge core_clk);
    spi_read(16'h0002, word); check("STATUS with the outside PHY interrupt", word & 32'hC0, 32'h80);
    spi_read(16'h0023, word); check("IRQ_STATUS outside PHY", word, 32'h10);
    check("host_int_n for a PHY interrupt", host_int_n, 0);
    spi_write(16'h0023, 32'h10);
    spi_read(16'h0023, word); check("IRQ_STATUS clear while the pin is low", word, 32'h10);
    phy_int_n = 2'b01;
    repeat (4) @(posedge core_clk);
    spi_write(16'h0023, 32'h30);
    spi_read(16'h0023, word); check("IRQ_STATUS inside PHY after clearing both", word, 32'h20);
    spi_read(16'h0002, word); check("STATUS with the inside PHY interrupt", word & 32'hC0, 32'h40);
    spi_write(16'h0024, 32'h1F);
    check("host_int_n with the inside PHY masked", host_int_n, 1);
    phy_int_n = 2'b11;
    repeat (4) @(posedge core_clk);
    spi_write(16'h0023, 32'h20);
    spi_read(16'h0023, word); check("IRQ_STATUS after the pins are released", word, 0);
    spi_write(16'h0024, 32'h3F);

    // core reset with records held and one being written
    send_record(0, 17);
    send_record(1, 17);
    send_record(1, 8);
    @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst <= 1'b0;
    for (int w = 9; w < 18; w++) send_beat(1, 1'b0, 32'h1234_0000 + w);
    end_beats(1);
    repeat (4) @(posedge core_clk);
    spi_read(16'h0026, word); check("CAPTURE_PENDING after a core reset", word, 0);
    spi_read(16'h0029, word); check("CAPTURE_HELD1 after a core reset", word, 0);
    spi_read(16'h0025, word); check("CAPTURE_RATE after a core reset", word, 0);
    spi_read(16'h0024, word); check("IRQ_MASK after a core reset", word, 32'h3F);
    check("pop counts after a core reset", capture_pops, 0);
    for (int p = 0; p < 8; p++) records_sent[p] = 0;
    send_record(1, 17);
    repeat (4) @(posedge core_clk);
    spi_read(16'h0029, word); check("CAPTURE_HELD1, first record after a core reset", word, 1);
    check_record("first record after a core reset", 1, 0);
    spi_write(16'h0027, 32'h02);
    spi_write(16'h0001, 32'h7);
  endtask

  // cycles with host_int_n low while it is watched
  logic watch_int = 1'b0;
  int   int_low_cycles = 0;

  always @(posedge core_clk) if (watch_int && host_int_n !== 1'b1) int_low_cycles++;

  // Receive delay of port 6. The five cells must hold one tap count, move one tap at a
  // time towards the register, and see DIRECTION steady from two cycles before each MOVE
  // pulse to two cycles after it.
  logic [6:0] cell_taps [5];
  int         cells_apart = 0, steps_up = 0, steps_down = 0, jumps = 0, direction_changes = 0;
  int         since_move = 100;
  logic [6:0] last_taps = 7'd50;
  logic       last_direction = 1'b0, last_move = 1'b0;

  assign cell_taps[0] = port_six.data_capture[0].delay.taps;
  assign cell_taps[1] = port_six.data_capture[1].delay.taps;
  assign cell_taps[2] = port_six.data_capture[2].delay.taps;
  assign cell_taps[3] = port_six.data_capture[3].delay.taps;
  assign cell_taps[4] = port_six.control_delay.taps;

  always @(posedge core_clk) begin
    for (int i = 1; i < 5; i++) if (cell_taps[i] !== cell_taps[0]) cells_apart++;
    if (!core_rst && port_six.load_n) begin
      if (cell_taps[0] == last_taps + 7'd1)      steps_up++;
      else if (cell_taps[0] == last_taps - 7'd1) steps_down++;
      else if (cell_taps[0] != last_taps)        jumps++;
    end
    last_taps <= cell_taps[0];
    since_move <= port_six.move ? 0 : (since_move < 100 ? since_move + 1 : since_move);
    if (port_six.direction != last_direction && (port_six.move || last_move || since_move < 3))
      direction_changes++;
    last_direction <= port_six.direction;
    last_move      <= port_six.move;
  end

  task automatic wait_taps(input string what, input logic [6:0] want, input int cycles);
    int waited = 0;
    while (cell_taps[0] !== want && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    check(what, cell_taps[0], want);
    $display("receive delay: %s reached %0d taps in %0d core cycles", what, want, waited);
  endtask

  task automatic receive_delay();
    logic [31:0] word;
    logic [6:0]  turned_at;

    for (int p = 0; p < 8; p++) begin
      spi_read(16'h0038 + 16'(p), word);
      check($sformatf("RX_DELAY%0d after reset", p), word, p >= 6 ? 50 : 37);
    end
    check("port 6 cells after reset", cell_taps[0], 50);

    // up by seven taps, read back, and the other ports untouched
    spi_write(16'h003E, 57);
    spi_read(16'h003E, word); check("RX_DELAY6 read back", word, 57);
    check("port 6 delay output", rx_delay[42 +: 7], 57);
    spi_read(16'h0038, word); check("RX_DELAY0 unchanged by a write to RX_DELAY6", word, 37);
    wait_taps("port 6 up by seven", 57, 7 * 8 + 20);

    // to both ends of the range, bits above the field ignored
    spi_write(16'h003E, 32'hFFFF_FF80);
    spi_read(16'h003E, word); check("RX_DELAY6 keeps bits 6 to 0 only", word, 0);
    wait_taps("port 6 down to 0", 0, 57 * 8 + 20);
    spi_write(16'h003E, 127);
    wait_taps("port 6 up to 127", 127, 127 * 8 + 20);
    repeat (40) @(posedge core_clk);
    check("port 6 stays at 127", cell_taps[0], 127);

    // a new count while the cells are still on their way to the last one
    spi_write(16'h003E, 0);
    spi_write(16'h003E, 110);
    turned_at = cell_taps[0];
    wait_taps("port 6 turned round on the way to 0", 110, 127 * 8 + 20);
    check("port 6 turned round between the ends", turned_at > 0 && turned_at < 110, 1);

    // writes to the other registers reach their own outputs only
    spi_write(16'h0038, 20);
    spi_write(16'h003F, 3);
    check("port 0 delay output", rx_delay[6:0], 20);
    check("port 7 delay output", rx_delay[49 +: 7], 3);
    check("port 6 delay output after other writes", rx_delay[42 +: 7], 110);

    check("port 6 cells moved in single steps", jumps, 0);
    check("port 6 cells held one count", cells_apart, 0);
    check("port 6 DIRECTION steady around MOVE", direction_changes, 0);
    check("port 6 steps up", steps_up, 7 + 127 + (110 - turned_at));
    check("port 6 steps down", steps_down, 57 + (127 - turned_at));

    // a core reset loads the reset count into the register and the cells at once
    @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (2) @(posedge core_clk);
    check("port 6 cells in a core reset", cell_taps[0], 50);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    spi_read(16'h003E, word); check("RX_DELAY6 after a core reset", word, 50);
    spi_read(16'h0038, word); check("RX_DELAY0 after a core reset", word, 37);
    repeat (20) @(posedge core_clk);
    check("port 6 cells stay at the reset count", cell_taps[0], 50);
  endtask

  // The quarantine input stands in for the link monitors, which sit outside
  // host_bus and keep their state through a core reset, so it is held here.
  task automatic quarantine_over_core_reset();
    logic [31:0] word;

    // some ports out of quarantine, status cleared
    spi_write(16'h0023, 32'h3F);
    spi_read(16'h0023, word); check("IRQ_STATUS cleared before the quarantine change", word, 0);
    quarantine = 8'hA4;
    repeat (4) @(posedge core_clk);
    spi_read(16'h0023, word); check("IRQ_STATUS ports leave quarantine", word, 32'h1);
    spi_write(16'h0023, 32'h1);
    spi_read(16'h0023, word); check("IRQ_STATUS cleared before a core reset", word, 0);
    check("host_int_n before a core reset", host_int_n, 1);

    // core reset with the quarantine state unchanged
    @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (2) @(posedge core_clk);
    watch_int = 1'b1;
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    spi_read(16'h0023, word); check("IRQ_STATUS after a core reset, quarantine held", word, 0);
    spi_read(16'h000B, word); check("QUARANTINE kept through a core reset", word & 32'hFF, 32'hA4);
    spi_read(16'h0001, word); check("CONTROL after a core reset", word, 0);
    spi_read(16'h0024, word); check("IRQ_MASK reset value, quarantine held", word, 32'h3F);

    // interrupt enabled again
    spi_write(16'h0001, 32'h7);
    repeat (10) @(posedge core_clk);
    check("host_int_n enabled after a core reset", host_int_n, 1);
    spi_read(16'h0023, word); check("IRQ_STATUS with the interrupt enabled again", word, 0);
    watch_int = 1'b0;
    check("cycles of host_int_n low after a core reset", int_low_cycles, 0);

    // a real change afterwards
    quarantine = 8'hA0;
    repeat (4) @(posedge core_clk);
    spi_read(16'h0023, word); check("IRQ_STATUS port 2 leaves quarantine after a core reset", word, 32'h1);
    check("host_int_n for a quarantine change after a core reset", host_int_n, 0);
    spi_write(16'h0023, 32'h1);
    spi_read(16'h0023, word); check("IRQ_STATUS cleared after the change", word, 0);
    check("host_int_n released after the change", host_int_n, 1);
  endtask

  // core_rst as reset_ctrl drives it for a core reset or a card reset
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (cycles) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // oscillator cycles until every relay is down, or limit if they stay up
  task automatic wait_relays_down(input int limit, output int waited);
    waited = 0;
    while (relay !== 4'h0 && waited < limit) begin
      @(posedge osc_clk);
      waited++;
    end
  endtask

  // Neither a core reset nor a card reset may restart or end the watchdog. Both reach
  // host_bus as core_rst, and each case runs twice, so the restart toggle is high at
  // one of the resets whatever its state before.
  task automatic watchdog_over_resets();
    logic [31:0] word;
    int          waited;
    realtime     restarted;
    string       name;

    // a lapse is kept
    for (int round = 0; round < 2; round++) begin
      name = round == 0 ? "core reset" : "card reset";
      spi_write(16'h0009, 1);
      spi_write(16'h000A, 32'hF);
      spi_write(16'h0008, 0);
      repeat (10) @(posedge osc_clk);
      check($sformatf("relays up before a lapse and a %s", name), relay, 4'hF);
      wait_relays_down(4 * OSC_TICKS_PER_MS, waited);
      repeat (10) @(posedge core_clk);
      spi_read(16'h0002, word); check($sformatf("STATUS lapsed before a %s", name), word & 32'h18, 32'h18);
      pulse_core_reset(round == 0 ? 19 : 10);
      watch_relay = 1'b1;
      relay_high_cycles = 0;
      repeat (10) @(posedge osc_clk);
      spi_read(16'h0002, word); check($sformatf("STATUS lapsed after a %s", name), word & 32'h18, 32'h18);
      spi_write(16'h000A, 32'hF);
      repeat (40) @(posedge osc_clk);
      spi_read(16'h0002, word); check($sformatf("STATUS lapsed after a RELAY write, %s", name), word & 32'h18, 32'h18);
      watch_relay = 1'b0;
      check($sformatf("cycles of relays up after a lapse and a %s", name), relay_high_cycles, 0);
    end

    // A running watchdog keeps its count and the period it loaded. The register itself
    // returns to its reset value, which the next WATCHDOG write loads.
    for (int round = 0; round < 2; round++) begin
      name = round == 0 ? "core reset" : "PLL loss with its power-up reset";
      spi_write(16'h0009, 8);
      spi_write(16'h000A, 32'hF);
      spi_write(16'h0008, 0);
      restarted = $realtime;
      repeat (10) @(posedge osc_clk);
      check($sformatf("relays up before a %s", name), relay, 4'hF);
      #(2 * OSC_TICKS_PER_MS * 2 * OSC_HALF);
      if (round == 0) begin
        pulse_core_reset(19);
      end else begin
        pll_locked = 1'b0;
        @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        core_clock_run = 1'b0;
        #(OSC_TICKS_PER_MS * 2 * OSC_HALF);
        core_clock_run = 1'b1;
        pll_locked = 1'b1;
        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (4) @(posedge core_clk);
      end
      spi_read(16'h0009, word); check($sformatf("WATCHDOG_PERIOD after a %s", name), word, 1000);
      spi_read(16'h0002, word); check($sformatf("STATUS running after a %s", name), word & 32'h10, 0);
      spi_write(16'h000A, 32'hF);
      repeat (10) @(posedge osc_clk);
      check($sformatf("relays up again after a %s", name), relay, 4'hF);
      wait_relays_down(10 * OSC_TICKS_PER_MS, waited);
      if (relay === 4'h0)
        $display("watchdog: lapse %0.1f us after its restart, across a %s", ($realtime - restarted) / 1000.0, name);
      else
        $display("watchdog: no lapse %0.1f us after its restart, across a %s", ($realtime - restarted) / 1000.0, name);
      check($sformatf("lapse on the period loaded before a %s", name),
            $realtime - restarted >= 8 * OSC_TICKS_PER_MS * 2 * OSC_HALF &&
            $realtime - restarted <= 9 * OSC_TICKS_PER_MS * 2 * OSC_HALF, 1);
      repeat (10) @(posedge core_clk);
    end
  endtask

  // A period of 0 has run out when it starts, so a restart with it never raises the
  // relays and drops raised ones. A WATCHDOG_PERIOD write alone changes nothing.
  task automatic watchdog_zero_period();
    logic [31:0] word;
    int          waited;
    realtime     restarted;

    spi_write(16'h0009, 0);
    spi_write(16'h000A, 32'hF);
    watch_relay = 1'b1;
    relay_high_cycles = 0;
    spi_write(16'h0008, 0);
    repeat (40) @(posedge osc_clk);
    watch_relay = 1'b0;
    check("cycles of relays up after a restart with period 0", relay_high_cycles, 0);
    spi_read(16'h0002, word); check("STATUS lapsed after a restart with period 0", word & 32'h18, 32'h18);

    // running, then restarted with period 0
    spi_write(16'h0009, 5);
    spi_write(16'h0008, 0);
    repeat (10) @(posedge osc_clk);
    check("relays up before a restart with period 0", relay, 4'hF);
    spi_write(16'h0009, 0);
    spi_write(16'h0008, 0);
    wait_relays_down(10, waited);
    check("relays drop at a restart with period 0", relay, 0);
    repeat (10) @(posedge core_clk);
    spi_read(16'h0002, word); check("STATUS lapsed after a running watchdog restarted with 0", word & 32'h18, 32'h18);

    // a shorter period written while the count is past it
    spi_write(16'h0009, 5);
    spi_write(16'h0008, 0);
    restarted = $realtime;
    #(3 * OSC_TICKS_PER_MS * 2 * OSC_HALF);
    spi_write(16'h0009, 1);
    repeat (10) @(posedge osc_clk);
    check("relays up after a shorter WATCHDOG_PERIOD", relay, 4'hF);
    wait_relays_down(10 * OSC_TICKS_PER_MS, waited);
    check("lapse on the period in force after a shorter WATCHDOG_PERIOD",
          $realtime - restarted >= 5 * OSC_TICKS_PER_MS * 2 * OSC_HALF &&
          $realtime - restarted <= 6 * OSC_TICKS_PER_MS * 2 * OSC_HALF, 1);
    spi_write(16'h000A, 32'h0);
  endtask

  // The zero pair after a reset was never set by the host, so the first commit leaves
  // no previous pair and the second makes the first one previous.
  task automatic commit_after_core_reset();
    logic [31:0] word;

    pulse_core_reset(19);
    check("prev valid after a core reset", prev_valid, 0);
    check("no current pair after a core reset", cur_valid, 0);
    check("secret after a core reset", secret_cur, 0);
    for (int j = 0; j < 8; j++) spi_write(16'h0018 + 16'(j), 32'hC000_0000 + j);
    spi_write(16'h0020, 2);
    spi_write(16'h0021, 0);
    check("commit with bit 0 clear", {cur_valid, prev_valid, secret_cur[31:0]}, 34'h0);
    spi_write(16'h0021, 1);
    check("current pair after the first commit after a core reset", cur_valid, 1);
    check("prev valid after the first commit after a core reset", prev_valid, 0);
    check("secret after the first commit after a core reset", secret_cur[255:224], 32'hC000_0007);
    spi_read(16'h0022, word); check("SLOT_CURRENT after the first commit after a core reset", word, 32'h0000_0002);
    spi_write(16'h0018, 32'hD000_0000);
    spi_write(16'h0020, 3);
    spi_write(16'h0021, 1);
    check("prev valid after the second commit after a core reset", prev_valid, 1);
    check("previous secret after the second commit", secret_prev[31:0], 32'hC000_0000);
    check("current secret after the second commit", secret_cur[31:0], 32'hD000_0000);
    spi_read(16'h0022, word); check("SLOT_CURRENT after the second commit after a core reset", word, 32'h0002_0003);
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
    spi_read(16'h0002, value); check("STATUS", value, 32'hDB);
    spi_read(16'h0024, value); check("IRQ_MASK", value, 32'h3F);
    spi_read(16'h0025, value); check("CAPTURE_RATE", value, 0);
    spi_read(16'h0026, value); check("CAPTURE_PENDING", value, 0);
    for (int p = 0; p < 8; p++) begin
      spi_read(16'h0028 + 16'(p), value); check($sformatf("CAPTURE_HELD%0d", p), value, 0);
    end
    spi_read(16'h0400, value); check("record word 0 of an empty store", value, 0);
    spi_read(16'h020D, value); check("engine counter 13 does not exist", value, 0);
    check("relays at power-on", relay, 0);
    check("host_int_n", host_int_n, 1);

    // read and write back
    spi_write(16'h0004, 32'hFFFF_FF95); spi_read(16'h0004, value); check("POLICY write", value, 32'h15);
    check("policy port", policy, 7'h15);
    spi_write(16'h0004, 32'h55);      spi_read(16'h0004, value); check("POLICY late bit", value, 32'h55);
    check("policy port, late bit", policy, 7'h55);
    spi_write(16'h0004, 32'h15);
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
    check("no previous pair after the first commit", prev_valid, 0);
    check("current pair after the first commit", cur_valid, 1);
    spi_write(16'h0018, 32'hB000_0000);
    spi_write(16'h0020, 32'h0043);
    spi_write(16'h0021, 1);
    check("previous secret", secret_prev[31:0], 32'hA000_0000);
    check("current secret", secret_cur[31:0], 32'hB000_0000);
    check("prev valid after the second commit", prev_valid, 1);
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

    capture_and_irq();
    receive_delay();
    quarantine_over_core_reset();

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

    watchdog_over_resets();
    watchdog_zero_period();
    commit_after_core_reset();
    check("cycles of the watchdog running past its period", watchdog_overruns, 0);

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
