// Host register bus: SPI slave, control and key registers, counters, drop capture,
// interrupts and watchdog. Every register lives in core_clk and is written at the end
// of an SPI write. The secret and slot are double-buffered and move to the flow engine
// on COMMIT. The watchdog and relay drive run on osc_clk and only see the restart
// toggle, the relay requests and the watchdog period from here.
module host_bus #(
  parameter int CYCLES_PER_MS = 75000,
  parameter int OSC_TICKS_PER_MS = 2422,
  // receive delay of each port after reset, 7 bits a port, port 0 lowest
  parameter logic [55:0] RX_DELAY_RESET = '0
) (
  input  logic         core_clk, core_rst,

  // SPI slave, mode 0
  input  logic         spi_sck, spi_cs_n, spi_mosi,
  output logic         spi_miso, spi_miso_oe,
  output logic         host_int_n,

  // configuration
  output logic         filter_en, learn_en, learn_active, epoch_run,
  output logic [6:0]   policy,
  output logic [3:0]   server_wscale,
  output logic [15:0]  epoch_period_ms,
  output logic [255:0] hash_seed, secret_cur, secret_prev,
  output logic [15:0]  slot_cur, slot_prev,
  output logic         cur_valid, prev_valid,
  output logic         flush_req,

  // reset requests, one core_clk pulse each
  output logic         table_reset_req, core_reset_req, tx_reset_req,
  output logic [7:0]   rx_reset_req,

  // PHY management
  output logic [1:0]   mdc, mdio_out, mdio_oe,
  input  logic [1:0]   mdio_in,
  output logic [7:0]   phy_reset,
  output logic [7:0]   led,
  input  logic [1:0]   phy_int_n,
  output logic [55:0]  rx_delay,

  // status
  input  logic         pll_locked, table_ready, flush_busy,
  input  logic [7:0]   quarantine, link_up, rxc_present,
  input  logic [127:0] port_event,
  input  logic [87:0]  rx_bytes,
  input  logic [15:0]  engine_event,

  // drop capture
  output logic [19:0]  capture_rate,
  input  logic [7:0]   capture_valid,
  input  logic [7:0]   capture_first,
  input  logic [255:0] capture_data,
  output logic [39:0]  capture_pops,

  // watchdog and relays, on the on-chip oscillator
  input  logic         osc_clk, osc_rst,
  output logic [3:0]   relay_request,
  output logic [3:0]   relay
);

  localparam logic [31:0] ID_VALUE = 32'hACF10001;

  // register addresses
  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_CONTROL         = 16'h0001;
  localparam logic [15:0] A_STATUS          = 16'h0002;
  localparam logic [15:0] A_RESET           = 16'h0003;
  localparam logic [15:0] A_POLICY          = 16'h0004;
  localparam logic [15:0] A_SERVER_WSCALE   = 16'h0005;
  localparam logic [15:0] A_EPOCH_PERIOD    = 16'h0006;
  localparam logic [15:0] A_FLUSH           = 16'h0007;
  localparam logic [15:0] A_WATCHDOG        = 16'h0008;
  localparam logic [15:0] A_WATCHDOG_PERIOD = 16'h0009;
  localparam logic [15:0] A_RELAY           = 16'h000A;
  localparam logic [15:0] A_QUARANTINE      = 16'h000B;
  localparam logic [15:0] A_LEARN_PERIOD    = 16'h000C;
  localparam logic [15:0] A_MDIO            = 16'h000D;
  localparam logic [15:0] A_PHY_RESET       = 16'h000E;
  localparam logic [15:0] A_LED             = 16'h000F;
  localparam logic [15:0] A_SLOT            = 16'h0020;
  localparam logic [15:0] A_COMMIT          = 16'h0021;
  localparam logic [15:0] A_SLOT_CURRENT    = 16'h0022;
  localparam logic [15:0] A_IRQ_STATUS      = 16'h0023;
  localparam logic [15:0] A_IRQ_MASK        = 16'h0024;
  localparam logic [15:0] A_CAPTURE_RATE    = 16'h0025;
  localparam logic [15:0] A_CAPTURE_PENDING = 16'h0026;
  localparam logic [15:0] A_CAPTURE_POP     = 16'h0027;
  localparam logic [15:0] A_SNAPSHOT        = 16'h0030;
  localparam logic [15:0] A_RX_DELAY        = 16'h0038;

  // SPI
  logic        write_strobe, read_request;
  logic [15:0] address;
  logic [31:0] write_data, read_data;

  spi_slave spi (
    .clk(core_clk), .rst(core_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .write_strobe, .address, .write_data, .read_request, .read_data
  );

  // Reads and writes decode registered copies of the address. The SPI address is set at
  // bit 24 and then holds to the end of the frame, so each write select is ready 32 SCK
  // cycles (at least 160 core cycles) before its strobe, and each write is one level of
  // logic after the strobe. The assertions below check both margins.
  logic [5:0]  write_offset;
  logic        write_in_page, read_in_page;
  logic [15:0] read_address;
  logic [63:0] write_select;

  always_ff @(posedge core_clk) begin
    write_offset  <= address[5:0];
    write_in_page <= address[15:6] == 10'd0;
    read_address  <= address;
    read_in_page  <= address[15:6] == 10'd0;
    for (int a = 0; a < 64; a++) write_select[a] <= write_in_page && write_offset == 6'(a);
  end

  function automatic logic writes(input logic [15:0] target);
    return write_strobe && write_select[target[5:0]] && target[15:6] == 10'd0;
  endfunction

  // Icarus does not follow the signals a function reads in a continuous assignment, so
  // the pop, which leaves through a port, is decoded here.
  logic pop_write;

  assign pop_write = write_strobe && write_select[A_CAPTURE_POP[5:0]];

  // status inputs
  logic       watchdog_lapsed;
  logic       locked_sync, lapsed_sync;
  logic [1:0] mdio_in_sync;
  logic [3:0] relay_sync;
  logic       bypass;

  sync_bits #(.WIDTH(4)) relay_back  (.clk(core_clk), .d(relay), .q(relay_sync));
  sync_bits #(.WIDTH(4)) status_sync (.clk(core_clk), .d({pll_locked, watchdog_lapsed, mdio_in}),
                                      .q({locked_sync, lapsed_sync, mdio_in_sync}));

  // PHY interrupt pins, active low
  logic [1:0] phy_int_sync;

  sync_bits #(.WIDTH(2)) phy_int_sampler (.clk(core_clk), .d(phy_int_n), .q(phy_int_sync));

  assign bypass    = relay_sync == 4'b0;
  assign epoch_run = ~bypass;

  // control registers
  logic [2:0]  control;
  logic [15:0] watchdog_period_ms, learn_period_ms;
  logic        learn_period_set;
  logic [6:0]  mdio_control;
  logic [255:0] secret_shadow;
  logic [15:0] slot_shadow;
  logic        current_committed;
  logic [5:0]  irq_mask;

  assign filter_en = control[0];
  assign learn_en  = control[1];
  assign {mdio_oe[1], mdio_out[1], mdc[1]} = mdio_control[6:4];
  assign {mdio_oe[0], mdio_out[0], mdc[0]} = mdio_control[2:0];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      control            <= '0;
      policy             <= 7'h23;
      server_wscale      <= 4'd7;
      epoch_period_ms    <= 16'd10000;
      watchdog_period_ms <= 16'd1000;
      relay_request      <= '0;
      learn_period_ms    <= '0;
      learn_period_set   <= 1'b0;
      mdio_control       <= '0;
      phy_reset          <= '1;
      led                <= '0;
      slot_shadow        <= '0;
      slot_cur           <= '0;
      slot_prev          <= '0;
      prev_valid         <= 1'b0;
      current_committed  <= 1'b0;
      irq_mask           <= 6'h3F;
      capture_rate       <= '0;
    end else begin
      if (writes(A_CONTROL))         control            <= write_data[2:0];
      if (writes(A_POLICY))          policy             <= write_data[6:0];
      if (writes(A_SERVER_WSCALE))   server_wscale      <= write_data[3:0];
      if (writes(A_EPOCH_PERIOD))    epoch_period_ms    <= write_data[15:0];
      if (writes(A_WATCHDOG_PERIOD)) watchdog_period_ms <= write_data[15:0];
      if (writes(A_RELAY))           relay_request      <= write_data[3:0];
      if (writes(A_LEARN_PERIOD))    learn_period_ms    <= write_data[15:0];
      if (writes(A_LEARN_PERIOD))    learn_period_set   <= write_data[15:0] != 16'd0;
      if (writes(A_MDIO))            mdio_control       <= {write_data[6:4], 1'b0, write_data[2:0]};
      if (writes(A_PHY_RESET))       phy_reset          <= write_data[7:0];
      if (writes(A_LED))             led                <= write_data[7:0];
      if (writes(A_SLOT))            slot_shadow        <= write_data[15:0];
      if (writes(A_IRQ_MASK))        irq_mask           <= write_data[5:0];
      if (writes(A_CAPTURE_RATE))    capture_rate       <= write_data[19:0];
      // The pair in force after a reset is zero and was never set by the host, so the
      // first commit after a reset leaves no previous pair.
      if (writes(A_COMMIT) && write_data[0]) begin
        slot_prev         <= slot_cur;
        slot_cur          <= slot_shadow;
        prev_valid        <= current_committed;
        current_committed <= 1'b1;
      end
    end
  end

  assign cur_valid = current_committed;

  // watchdog restart
  // The toggle has no reset and starts at its configuration value, as the watchdog
  // does. The watchdog takes every change of it as a restart, so a core or card reset
  // that cleared it would restart a watchdog or end a lapse.
  // verilator lint_off PROCASSINIT
  logic watchdog_toggle = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge core_clk) begin
    if (writes(A_WATCHDOG)) watchdog_toggle <= ~watchdog_toggle;
  end

  // wide key registers, written a word at a time
  logic [31:0] seed_word [8];
  logic [31:0] shadow_word [8];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int j = 0; j < 8; j++) begin
        seed_word[j]   <= '0;
        shadow_word[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (writes(16'h0010 + 16'(j))) seed_word[j]   <= write_data;
        if (writes(16'h0018 + 16'(j))) shadow_word[j] <= write_data;
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      secret_cur  <= '0;
      secret_prev <= '0;
    end else if (writes(A_COMMIT) && write_data[0]) begin
      secret_prev <= secret_cur;
      secret_cur  <= secret_shadow;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : key_words
    assign hash_seed[32 * j +: 32]     = seed_word[j];
    assign secret_shadow[32 * j +: 32] = shadow_word[j];
  end

  // receive delay taps, one register a port
  logic [6:0] rx_delay_taps [8];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int p = 0; p < 8; p++) rx_delay_taps[p] <= RX_DELAY_RESET[7 * p +: 7];
    end else begin
      for (int p = 0; p < 8; p++)
        if (writes(A_RX_DELAY + 16'(p))) rx_delay_taps[p] <= write_data[6:0];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : delay_outputs
    assign rx_delay[7 * p +: 7] = rx_delay_taps[p];
  end

  // pulses
  logic snapshot_start;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      table_reset_req <= 1'b0;
      core_reset_req  <= 1'b0;
      tx_reset_req    <= 1'b0;
      rx_reset_req    <= '0;
      flush_req       <= 1'b0;
      snapshot_start  <= 1'b0;
    end else begin
      table_reset_req <= writes(A_RESET) & write_data[0];
      core_reset_req  <= writes(A_RESET) & write_data[1];
      tx_reset_req    <= writes(A_RESET) & write_data[2];
      rx_reset_req    <= writes(A_RESET) ? write_data[15:8] : 8'h00;
      flush_req       <= writes(A_FLUSH) & write_data[0] & ~flush_busy;
      snapshot_start  <= writes(A_SNAPSHOT) & write_data[0];
    end
  end

  // millisecond tick for the learning interval
  localparam int MS_W = $clog2(CYCLES_PER_MS);

  logic [MS_W-1:0] ms_count;
  logic            ms_tick;
  logic            ms_last;
  logic [15:0]     learn_remaining;
  logic            learn_running;
  logic            bypass_last;

  // ms_last marks the count's last value a cycle ahead, and learn_running is
  // learn_remaining != 0 kept as a register, so neither wide compare meets a later level.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ms_count        <= '0;
      ms_last         <= 1'b0;
      ms_tick         <= 1'b0;
      learn_remaining <= '0;
      learn_running   <= 1'b0;
      bypass_last     <= 1'b1;
    end else begin
      ms_last  <= ms_count == MS_W'(CYCLES_PER_MS - 2);
      ms_tick  <= ms_last;
      ms_count <= ms_last ? '0 : ms_count + 1'b1;
      bypass_last <= bypass;
      if (bypass_last && !bypass) begin
        learn_remaining <= learn_period_ms;
        learn_running   <= learn_period_set;
      end else if (bypass || !learn_en) begin
        learn_remaining <= '0;
        learn_running   <= 1'b0;
      end else if (ms_tick && learn_running) begin
        learn_remaining <= learn_remaining - 1'b1;
        learn_running   <= learn_remaining != 16'd1;
      end
    end
  end

  assign learn_active = learn_en & learn_running;

  // read decode, one select for each block of eight registers and for each RAM
  logic [7:0] block_selected;
  logic       counter_selected, record_selected;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) block_selected[b] <= read_in_page && read_address[5:3] == 3'(b);
    counter_selected <= read_address[15:7] == 9'h002
                     || read_address[15:4] == 12'h020 && read_address[3:0] < 4'd13;
    record_selected  <= read_address[15:8] == 8'h04;
  end

  // drop capture store
  logic [39:0] capture_held;
  logic [7:0]  capture_pending;
  logic [31:0] record_value;
  logic        record_stored;

  capture_store store (
    .clk(core_clk), .rst(core_rst),
    .beat_valid(capture_valid), .beat_first(capture_first), .beat_data(capture_data),
    .pop(pop_write ? write_data[7:0] : 8'h00),
    .pop_count(capture_pops), .held(capture_held), .holding(capture_pending), .stored(record_stored),
    .read_enable(record_selected), .read_port(read_address[7:5]), .read_word(read_address[4:0]),
    .read_data(record_value)
  );

  // interrupts
  // Bits 4 and 5 follow the PHY pins: they are set again in every cycle a pin is low.
  logic [5:0] irq_status;
  logic [5:0] irq_event;
  logic [7:0] quarantine_last;
  logic       quarantine_seen;
  logic       lapsed_last, flush_busy_last;

  // The link monitors keep their state through a core reset, so the first cycle
  // after it only takes the quarantine state and reports no change.
  assign irq_event = {~phy_int_sync, record_stored, flush_busy_last & ~flush_busy,
                      lapsed_sync & ~lapsed_last,
                      quarantine_seen && quarantine != quarantine_last};

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      irq_status      <= '0;
      quarantine_last <= '1;
      quarantine_seen <= 1'b0;
      lapsed_last     <= 1'b1;
      flush_busy_last <= 1'b0;
      host_int_n      <= 1'b1;
    end else begin
      quarantine_last <= quarantine;
      quarantine_seen <= 1'b1;
      lapsed_last     <= lapsed_sync;
      flush_busy_last <= flush_busy;
      irq_status <= (irq_status & ~(writes(A_IRQ_STATUS) ? write_data[5:0] : 6'h00))
                  | irq_event;
      host_int_n <= ~(control[2] & |(irq_status & irq_mask));
    end
  end

  // counters
  logic [31:0] counter_value;

  counter_bank counters (
    .clk(core_clk), .rst(core_rst),
    .port_event, .rx_bytes, .engine_event,
    .snapshot_request(snapshot_start),
    .read_index({read_address[9], read_address[6:0]}), .read_data(counter_value)
  );

  // read multiplexer
  // Each block of eight registers has its own word register, which is zero unless the
  // block is selected, so the registers meet one eight-way choice and read_data an OR.
  // A register is sampled two cycles before the word reaches read_data. The counter
  // snapshot and the capture record come from block RAMs, which are registered once
  // and twice more after their clock-to-out, and neither changes while it is read.
  logic [31:0] block_value [8];
  logic [31:0] block_word [8];
  logic [2:0]  block_index [8];

  // Each block takes its own copy of the low address bits, so no copy drives more than
  // about a hundred multiplexer inputs. keep stops synthesis from merging the copies.
  for (genvar b = 0; b < 8; b++) begin : index_copies
    (* keep *) always_ff @(posedge core_clk)
      block_index[b] <= address[2:0];
  end

  always_comb begin
    for (int b = 0; b < 8; b++) block_value[b] = '0;
    case (block_index[0])
      A_ID[2:0]:              block_value[0] = ID_VALUE;
      A_CONTROL[2:0]:         block_value[0] = 32'(control);
      A_STATUS[2:0]:          block_value[0] = 32'({phy_int_sync, learn_active, lapsed_sync, bypass, flush_busy,
                                                    table_ready, locked_sync});
      A_POLICY[2:0]:          block_value[0] = 32'(policy);
      A_SERVER_WSCALE[2:0]:   block_value[0] = 32'(server_wscale);
      A_EPOCH_PERIOD[2:0]:    block_value[0] = 32'(epoch_period_ms);
      default: ;
    endcase
    case (block_index[1])
      A_WATCHDOG_PERIOD[2:0]: block_value[1] = 32'(watchdog_period_ms);
      A_RELAY[2:0]:           block_value[1] = 32'(relay_request);
      A_QUARANTINE[2:0]:      block_value[1] = {8'h00, rxc_present, link_up, quarantine};
      A_LEARN_PERIOD[2:0]:    block_value[1] = 32'(learn_period_ms);
      A_MDIO[2:0]:            block_value[1] = 32'({mdio_in_sync[1], mdio_control[6:4], mdio_in_sync[0],
                                                    mdio_control[2:0]});
      A_PHY_RESET[2:0]:       block_value[1] = 32'(phy_reset);
      A_LED[2:0]:             block_value[1] = 32'(led);
      default: ;
    endcase
    block_value[2] = seed_word[block_index[2]];
    block_value[3] = shadow_word[block_index[3]];
    case (block_index[4])
      A_SLOT[2:0]:            block_value[4] = 32'(slot_shadow);
      A_SLOT_CURRENT[2:0]:    block_value[4] = {slot_prev, slot_cur};
      A_IRQ_STATUS[2:0]:      block_value[4] = 32'(irq_status);
      A_IRQ_MASK[2:0]:        block_value[4] = 32'(irq_mask);
      A_CAPTURE_RATE[2:0]:    block_value[4] = 32'(capture_rate);
      A_CAPTURE_PENDING[2:0]: block_value[4] = 32'(capture_pending);
      default: ;
    endcase
    block_value[5] = 32'(capture_held[5 * block_index[5] +: 5]);
    block_value[7] = 32'(rx_delay_taps[block_index[7]]);
  end

  logic [31:0] block_any;
  logic [31:0] counter_word;

  always_comb begin
    block_any = '0;
    for (int b = 0; b < 8; b++) block_any = block_any | block_word[b];
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) block_word[b] <= block_selected[b] ? block_value[b] : '0;
    counter_word <= counter_selected ? counter_value : '0;
    read_data    <= block_any | counter_word | record_value;
  end

`ifdef ACKF_ASSERT
  // The address must hold for the write selects before a strobe, and for the read
  // pipeline before the SPI slave loads read_data at the end of the dummy byte.
  localparam int WRITE_SETTLE = 2;
  localparam int READ_SETTLE  = 5;

  logic [15:0] address_last;
  int          address_held, address_age;

  assign address_age = address != address_last ? 0 : address_held;

  always @(posedge core_clk) begin
    address_last <= address;
    address_held <= address_age < 1000 ? address_age + 1 : address_age;
  end

  always @(posedge core_clk) begin
    if (write_strobe && address_age < WRITE_SETTLE)
      $error("host_bus: write strobe %0d cycles after its address changed", address_age);
    if (spi.in_frame && spi.sck_rise && spi.at_dummy_end && spi.is_read && address_age < READ_SETTLE)
      $error("host_bus: read data loaded %0d cycles after its address changed", address_age);
    if (learn_running != (learn_remaining != 16'd0) || learn_period_set != (learn_period_ms != 16'd0))
      $error("host_bus: learning flags disagree with their counts");
  end
`endif

  // watchdog and relays
  watchdog #(.TICKS_PER_MS(OSC_TICKS_PER_MS)) relay_watchdog (
    .osc_clk, .osc_rst,
    .restart_toggle(watchdog_toggle), .period_ms(watchdog_period_ms),
    .relay_request, .pll_locked,
    .lapsed(watchdog_lapsed), .relay
  );

  logic unused_signals;
  assign unused_signals = read_request ^ mdio_control[3];

endmodule
