// Self-checking testbench of mac_port: PHY models on both sides, a core-side reader and writer
`timescale 1ns/1fs
module tb_mac_port;

  parameter int SEED = 1;
  parameter int TRAFFIC = 60;
  parameter int LOOP_LONG = 120;
  parameter int LOOP_SHORT = 1000;

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_LAST   = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_ABORT  = 2'd3;
  localparam logic [31:0] CLOSING_STATUS = 32'h20;
  localparam int MAX_STORED = 1522;

  int seed = SEED;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // clocks and resets
  // ------------------------------------------------------------------

  logic clk125 = 0, core_clk = 0;
  always #4.0 clk125 = ~clk125;
  always #(40.0 / 6.0) core_clk = ~core_clk;

  real rx_half = 4.0;
  logic phy_clock_on = 1;
  logic phy_clk = 0;
  logic rgmii_rxc = 0;
  always begin
    #(rx_half);
    if (phy_clock_on) phy_clk = ~phy_clk;
  end
  // the PHY delays RXC by a quarter period, so data is centred on both edges
  always @(phy_clk) rgmii_rxc <= #(rx_half / 2.0) phy_clk;

  task automatic set_rx_ppm(input real ppm);
    rx_half = 4.0 / (1.0 + ppm * 1.0e-6);
  endtask

  logic tx_rst = 1, core_rst = 1, rx_rst_req = 1, power_up_rst = 1;
  logic [6:0] rx_delay_taps = 7'd0;

  // ------------------------------------------------------------------
  // device under test
  // ------------------------------------------------------------------

  logic        rgmii_rx_ctl = 0;
  logic [3:0]  rgmii_rxd = 0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rx_word_valid;
  logic [35:0] rx_word;
  logic        rx_word_ready = 0;
  logic        tx_word_valid;
  logic [35:0] tx_word;
  logic [10:0] tx_free;
  logic        link_up, link_duplex;
  logic [1:0]  link_speed;
  logic        rxc_present, tx_sent, tx_error;

  mac_port #(.PORT(3)) dut (.*);

  // ------------------------------------------------------------------
  // frame table: every frame sent either way has an id
  // ------------------------------------------------------------------

  localparam int POOL = 1 << 22;
  localparam int FRAMES = 1 << 16;

  logic [7:0] pool [POOL];
  int pool_top = 0;
  int frame_count = 0;
  int  id_start [FRAMES];
  int  id_len [FRAMES];
  logic [31:0] id_status [FRAMES];
  bit  id_optional [FRAMES];
  bit  id_force [FRAMES];
  int  id_abort_bytes [FRAMES];   // bytes sent count_before the abort word, -1 none
  bit  id_underrun [FRAMES];
  bit  id_written [FRAMES];
  real id_rx_end [FRAMES];

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // bytes of a new frame; good_fcs appends a correct FCS
  function automatic int new_frame(input int length, input bit good_fcs);
    int id;
    logic [31:0] crc;
    id = frame_count++;
    if (pool_top + length + 8 > POOL) pool_top = 0;
    id_start[id] = pool_top;
    id_len[id] = length;
    id_optional[id] = 0;
    id_force[id] = 0;
    id_abort_bytes[id] = -1;
    id_underrun[id] = 0;
    id_written[id] = 0;
    for (int i = 0; i < length; i++) pool[pool_top + i] = 8'($urandom(seed));
    if (length >= 4) begin
      crc = '1;
      for (int i = 0; i < length - 4; i++) crc = crc_step(crc, pool[pool_top + i]);
      crc = ~crc;
      if (!good_fcs) crc = crc ^ (32'd1 << ($urandom(seed) % 32));
      for (int i = 0; i < 4; i++) pool[pool_top + length - 4 + i] = crc[8*i +: 8];
    end
    pool_top += length;
    return id;
  endfunction

  function automatic logic [31:0] expected_status(input int id, input bit rx_error);
    logic [31:0] crc;
    logic [31:0] status;
    crc = '1;
    for (int i = 0; i < id_len[id]; i++) crc = crc_step(crc, pool[id_start[id] + i]);
    status = '0;
    status[1] = crc != 32'hDEBB20E3;
    status[2] = id_len[id] < 64;
    status[3] = id_len[id] > 1522;
    status[4] = rx_error;
    status[0] = !status[1] && !status[2] && !status[3] && !status[4];
    status[26:16] = id_len[id] > 2047 ? 11'd2047 : 11'(id_len[id]);
    return status;
  endfunction

  // ------------------------------------------------------------------
  // receive PHY model
  // ------------------------------------------------------------------

  // line symbol: [7:0] byte, [8] er, [9] dv, [10] frame start, [11] frame end, [31:16] id
  function automatic logic [31:0] line_symbol(input logic [15:0] tag, input bit frame_end, input bit frame_start,
                                              input bit dv, input bit er, input logic [7:0] data);
    return {tag, 4'd0, frame_end, frame_start, dv, er, data};
  endfunction

  logic [31:0] line_q [$];
  logic [3:0]  inband = 4'b1011;   // full duplex, 1000 Mb/s, link up
  logic [31:0] symbol = '0;
  int rx_expected [$];
  bit rx_disturbed = 0;
  bit overflow_mode = 0;
  bit loopback = 0;
  int tx_expected [$];

  always @(posedge phy_clk) begin
    if (line_q.size() != 0) symbol = line_q.pop_front();
    else symbol = line_symbol(0, 0, 0, 0, 0, {inband, inband});
    if (symbol[10]) begin
      if (!id_force[symbol[31:16]] && (rx_disturbed || overflow_mode)) id_optional[symbol[31:16]] = 1;
      rx_expected.push_back(symbol[31:16]);
      if (loopback) tx_expected.push_back(symbol[31:16]);
    end
    if (symbol[11]) id_rx_end[symbol[31:16]] = $realtime;
    rgmii_rx_ctl <= symbol[9];
    rgmii_rxd    <= symbol[3:0];
  end

  always @(negedge phy_clk) begin
    rgmii_rx_ctl <= symbol[9] ^ symbol[8];
    rgmii_rxd    <= symbol[7:4];
  end

  // queue one frame on the receive line after gap idle bytes
  task automatic send_rx(input int id, input int gap, input int error_at);
    logic [15:0] tag;
    tag = 16'(id);
    id_status[id] = expected_status(id, error_at >= 0);
    for (int i = 0; i < gap; i++) line_q.push_back(line_symbol(0, 0, 0, 0, 0, {inband, inband}));
    line_q.push_back(line_symbol(tag, 0, 1, 1, 0, 8'h55));
    for (int i = 0; i < 6; i++) line_q.push_back(line_symbol(tag, 0, 0, 1, 0, 8'h55));
    line_q.push_back(line_symbol(tag, 0, 0, 1, 0, 8'hD5));
    for (int i = 0; i < id_len[id]; i++)
      line_q.push_back(line_symbol(tag, i == id_len[id] - 1, 0, 1, i == error_at, pool[id_start[id] + i]));
    if (id_len[id] == 0) line_q.push_back(line_symbol(tag, 1, 0, 0, 0, {inband, inband}));
  endtask

  task automatic wait_rx_line_idle();
    while (line_q.size() != 0) @(posedge phy_clk);
  endtask

  // ------------------------------------------------------------------
  // core-side reader with the receive checker
  // ------------------------------------------------------------------

  int reader_percent = 100;
  bit measure_latency = 0;
  real rx_latency = 0, tx_latency = 0, first_write_time = 0;
  logic [7:0] got [4096];
  int got_len = 0;
  bit got_last = 0;
  int rx_whole = 0, rx_markers = 0, rx_closures = 0, rx_skipped = 0;
  bit closure_allowed = 0;
  logic [35:0] forward_q [$];

  function automatic bit bytes_match(input int id, input int count);
    for (int i = 0; i < count; i++)
      if (got[i] !== pool[id_start[id] + i]) return 0;
    return 1;
  endfunction

  task automatic rx_frame_done(input logic [31:0] status);
    int id;
    int stored;
    bit matched;
    if (!got_last) fail("status word without a last data word");
    if (status == CLOSING_STATUS) begin
      // a frame the reader had begun, closed by a receive reset
      if (!closure_allowed) fail("closing status without a receive reset");
      if (rx_expected.size() == 0) fail("closing status with no frame expected");
      else begin
        id = rx_expected.pop_front();
        if (!id_optional[id]) fail($sformatf("closed frame %0d was not optional", id));
        if (got_len > 1 && !bytes_match(id, got_len - 1)) fail($sformatf("closed frame %0d data differs", id));
      end
      rx_closures++;
      closure_allowed = 0;
    end else begin
      matched = 0;
      while (!matched && rx_expected.size() != 0) begin
        id = rx_expected[0];
        stored = id_len[id] > MAX_STORED ? MAX_STORED : id_len[id];
        if (status[5]) begin
          matched = status == ((id_status[id] & ~32'h1) | 32'h20) && got_len == 1 && got[0] == 8'h00;
        end else if (id_len[id] == 0) begin
          matched = status == id_status[id] && got_len == 1 && got[0] == 8'h00;
        end else begin
          matched = status == id_status[id] && got_len == stored && bytes_match(id, stored);
        end
        if (!matched) begin
          if (!id_optional[id]) begin
            fail($sformatf("frame %0d (length %0d) not received as expected: got %0d bytes, status %h, expected %h",
                           id, id_len[id], got_len, status, id_status[id]));
          end
          rx_skipped++;
        end
        void'(rx_expected.pop_front());
      end
      if (!matched) fail($sformatf("unexpected frame, %0d bytes, status %h", got_len, status));
      if (status[5]) rx_markers++;
      else rx_whole++;
    end
    got_len = 0;
    got_last = 0;
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      got_len = 0;
      got_last = 0;
    end else if (rx_word_valid && rx_word_ready) begin
      if ($isunknown(rx_word)) fail("unknown bits in a received word");
      if (loopback) forward_q.push_back(rx_word);
      case (rx_word[35:34])
        KIND_DATA, KIND_LAST: begin
          if (got_last) fail("data word after the last data word");
          for (int i = 0; i < 4; i++) begin
            if (rx_word[35:34] == KIND_DATA || i <= rx_word[33:32]) begin
              if (got_len < 4096) got[got_len] = rx_word[8*i +: 8];
              got_len++;
            end
          end
          if (rx_word[35:34] == KIND_LAST) got_last = 1;
          else if (rx_word[33:32] != 0) fail("byte count on a data word");
        end
        KIND_STATUS: begin
          if (measure_latency && rx_expected.size() != 0 && $realtime - id_rx_end[rx_expected[0]] > rx_latency)
            rx_latency = $realtime - id_rx_end[rx_expected[0]];
          rx_frame_done(rx_word[31:0]);
        end
        default: fail("abort word in the receive stream");
      endcase
    end
    #0.5;
    if (loopback) rx_word_ready <= forward_q.size() < 4;
    else rx_word_ready <= ($urandom(seed) % 100) < reader_percent;
  end

  // ------------------------------------------------------------------
  // core-side writer
  // ------------------------------------------------------------------

  // entry: [35:0] word, [36] pause (count in [31:0]), [37] first word, [38] frame end, [55:40] id
  logic [55:0] writer_q [$];
  int pause_left = 0;
  bit writer_in_frame = 0;
  int writer_frame = 0;
  bit skip_rest = 0;

  logic [55:0] writer_head;
  logic tx_valid_drive = 0;
  logic [35:0] tx_word_drive = '0;
  assign tx_word_valid = tx_valid_drive;
  assign tx_word = tx_word_drive;

  // A word counts as written only if the FIFO had room at that edge, as in the lane
  always @(posedge core_clk) begin
    if (core_rst) begin
      // the lane restarts: drop the rest of a frame it was writing
      if (writer_in_frame) skip_rest = 1;
      writer_in_frame = 0;
    end else begin
      if (tx_word_valid && tx_free != 0) begin
        if (loopback) void'(forward_q.pop_front());
        else begin
          writer_head = writer_q.pop_front();
          if (writer_head[37]) begin
            first_write_time = $realtime;
            writer_in_frame = 1;
            writer_frame = writer_head[55:40];
            id_written[writer_head[55:40]] = 1;
          end
          if (writer_head[38]) writer_in_frame = 0;
        end
      end
      if (pause_left > 0) pause_left--;
      else if (!loopback && writer_q.size() != 0) begin
        writer_head = writer_q[0];
        if (writer_head[36]) begin
          pause_left = writer_head[31:0];
          void'(writer_q.pop_front());
        end
      end
    end
    while (skip_rest && writer_q.size() != 0) begin
      writer_head = writer_q.pop_front();
      if (writer_head[38]) begin
        skip_rest = 0;
        if (writer_q.size() != 0) begin
          writer_head = writer_q[0];
          if (writer_head[35:34] == KIND_STATUS) void'(writer_q.pop_front());
        end
      end
    end

    // drive the next word once the edge has settled
    #0.5;
    tx_valid_drive = 0;
    if (!core_rst && pause_left == 0 && tx_free >= 2) begin
      if (loopback) begin
        if (forward_q.size() != 0) begin
          tx_word_drive = forward_q[0];
          tx_valid_drive = 1;
        end
      end else if (writer_q.size() != 0) begin
        writer_head = writer_q[0];
        if (!writer_head[36]) begin
          tx_word_drive = writer_head[35:0];
          tx_valid_drive = 1;
        end
      end
    end
  end

  // queue one transmit frame; abort_word >= 0 ends it with an abort word there,
  // pause_word >= 0 stops the writer count_before that word
  task automatic send_tx(input int id, input bit with_status, input int abort_word, input int pause_word,
                         input int pause_cycles);
    int words;
    logic [15:0] tag;
    logic [35:0] word;
    bit first;
    bit ends;
    tag = 16'(id);
    words = (id_len[id] + 3) / 4;
    first = 1;
    id_abort_bytes[id] = abort_word >= 0 ? 4 * abort_word : -1;
    id_underrun[id] = pause_word >= 0;
    for (int w = 0; w < words; w++) begin
      if (w == pause_word) writer_q.push_back({tag, 4'b0001, 4'd0, pause_cycles});
      if (w == abort_word) begin
        writer_q.push_back({tag, 4'b0100, KIND_ABORT, 34'd0});
        break;
      end
      word = '0;
      for (int i = 0; i < 4; i++)
        if (4 * w + i < id_len[id]) word[8*i +: 8] = pool[id_start[id] + 4 * w + i];
      if (w == words - 1) word[35:32] = {KIND_LAST, 2'((id_len[id] - 1) % 4)};
      ends = w == words - 1;
      writer_q.push_back({tag, 1'b0, ends, first, 1'b0, word});
      first = 0;
    end
    if (with_status) writer_q.push_back({tag, 4'b0000, KIND_STATUS, 2'd0, 32'd1});
    if (abort_word != 0) tx_expected.push_back(id);
  endtask

  task automatic wait_writer_idle();
    while (writer_q.size() != 0 || pause_left != 0) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // transmit PHY monitor and checker
  // ------------------------------------------------------------------

  logic [7:0] line_bytes [8192];
  int wire_len = 0;
  bit wire_error = 0;
  bit wire_active = 0;
  int idle_bytes = 100;
  int min_gap = 100;
  int gaps_short = 0, gaps_normal = 0, gaps_other = 0;
  int minimum_gap_required = 8;
  int tx_good = 0, tx_errors_seen = 0, tx_skipped = 0, tx_cut = 0, cuts_with_error = 0;
  bit previous_error = 0;
  bit tx_disturbed = 0;
  bit cut_needs_error = 0;
  real tx_end_time [FRAMES];
  real lag [$];
  int frames_on_wire = 0;
  int wire_error_frames = 0;
  int wire_whole_frames = 0;

  function automatic bit wire_matches(input int id, input int count);
    for (int i = 0; i < count; i++)
      if (line_bytes[8 + i] !== pool[id_start[id] + i]) return 0;
    return 1;
  endfunction

  task automatic tx_frame_done();
    int id;
    int data_len;
    bit matched;
    bit preamble_ok;
    frames_on_wire++;
    if (wire_error) wire_error_frames++;
    else wire_whole_frames++;
    preamble_ok = wire_len >= 8 && line_bytes[7] == 8'hD5;
    for (int i = 0; i < 7 && i < wire_len; i++) if (line_bytes[i] != 8'h55) preamble_ok = 0;
    data_len = wire_len - 8;
    if (!preamble_ok) begin
      if (!tx_disturbed) fail($sformatf("bad preamble on a %0d-byte transmit frame", wire_len));
      tx_cut++;
      return;
    end
    if (wire_error) begin
      tx_errors_seen++;
      data_len--;   // the error byte
    end
    matched = 0;
    while (!matched && tx_expected.size() != 0) begin
      id = tx_expected[0];
      if (id_abort_bytes[id] >= 0)
        matched = wire_error && data_len == id_abort_bytes[id] && wire_matches(id, data_len);
      else if (id_underrun[id])
        matched = wire_error && data_len >= 16 && data_len < id_len[id] && wire_matches(id, data_len);
      else
        matched = !wire_error && data_len == id_len[id] && wire_matches(id, data_len);
      if (!matched && id_optional[id] && data_len <= id_len[id] && wire_matches(id, data_len)) begin
        matched = 1;
        tx_cut++;
        if (cut_needs_error && !wire_error && data_len < id_len[id])
          fail($sformatf("transmit frame %0d cut to %0d bytes by a reset without TX_ER", id, data_len));
        if (wire_error && data_len < id_len[id]) cuts_with_error++;
      end
      if (!matched) begin
        if (!id_optional[id])
          fail($sformatf("transmit frame %0d (length %0d) not seen as expected: %0d bytes, error %0d",
                         id, id_len[id], data_len, wire_error));
        tx_skipped++;
      end else begin
        tx_end_time[id] = $realtime;
        if (loopback) lag.push_back($realtime - id_rx_end[id]);
        if (!wire_error) tx_good++;
      end
      void'(tx_expected.pop_front());
    end
    if (!matched) fail($sformatf("unexpected transmit frame of %0d bytes", data_len));
  endtask

  logic [3:0] low_nibble;
  logic       rise_ctl;
  always @(posedge rgmii_txc) begin
    #2.0;
    low_nibble = rgmii_txd;
    rise_ctl = rgmii_tx_ctl;
    @(negedge rgmii_txc);
    #2.0;
    if (rise_ctl) begin
      if (!wire_active) begin
        if (idle_bytes < min_gap) min_gap = idle_bytes;
        if (idle_bytes < minimum_gap_required || (previous_error && idle_bytes < 12))
          fail($sformatf("gap of %0d bytes%s", idle_bytes, previous_error ? " after an error" : ""));
        if (idle_bytes == 8) gaps_short++;
        else if (idle_bytes >= 12) gaps_normal++;
        else gaps_other++;
        if (measure_latency && $realtime - first_write_time > tx_latency)
          tx_latency = $realtime - first_write_time;
        wire_active = 1;
        wire_len = 0;
        wire_error = 0;
      end
      if (wire_len < 8192) line_bytes[wire_len] = {rgmii_txd, low_nibble};
      wire_len++;
      if (rise_ctl ^ rgmii_tx_ctl) wire_error = 1;
    end else begin
      if (rgmii_tx_ctl) fail("TX_ER without TX_EN");
      if (wire_active) begin
        wire_active = 0;
        previous_error = wire_error;
        tx_frame_done();
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  // link and RXC must hold through core resets, or the port would be quarantined
  bit watch_link = 0;
  always @(posedge core_clk)
    if (watch_link && (link_up !== 1'b1 || rxc_present !== 1'b1))
      fail($sformatf("link %b RXC %b during a core reset", link_up, rxc_present));

  // Port counter 10 and 11 events of the paired port. Each frame on the wire must count
  // exactly once, in 10 if it ended whole and in 11 if it ended with TX_ER, except where
  // a core reset clears the counters.
  int sent_pulses = 0, error_pulses = 0;
  always @(posedge core_clk) begin
    if (!core_rst && tx_sent) sent_pulses++;
    if (!core_rst && tx_error) error_pulses++;
  end

  int sent_mark = 0, whole_mark = 0, events_mark = 0, wire_mark = 0;

  task automatic mark_error_counts();
    sent_mark = sent_pulses;
    whole_mark = wire_whole_frames;
    events_mark = error_pulses;
    wire_mark = wire_error_frames;
  endtask

  task automatic check_error_counts(input string phase, input bit exact);
    int sent, whole, events, frames;
    sent = sent_pulses - sent_mark;
    whole = wire_whole_frames - whole_mark;
    events = error_pulses - events_mark;
    frames = wire_error_frames - wire_mark;
    if (exact ? sent != whole : sent > whole)
      fail($sformatf("%s: %0d counter 10 events for %0d frames sent whole", phase, sent, whole));
    if (exact ? events != frames : events > frames)
      fail($sformatf("%s: %0d counter 11 events for %0d frames ended with TX_ER", phase, events, frames));
  endtask

  // The ODDRX1F inputs may change only on a rising clk125 edge, so a reset asserted
  // between edges never reaches the pins except through a register.
  realtime clk125_rise = 0;
  always @(posedge clk125) clk125_rise = $realtime;

  wire [9:0] line_inputs = {dut.transmit_io.control_out.D0, dut.transmit_io.control_out.D1,
                            dut.transmit_io.data_out[3].drive.D1, dut.transmit_io.data_out[2].drive.D1,
                            dut.transmit_io.data_out[1].drive.D1, dut.transmit_io.data_out[0].drive.D1,
                            dut.transmit_io.data_out[3].drive.D0, dut.transmit_io.data_out[2].drive.D0,
                            dut.transmit_io.data_out[1].drive.D0, dut.transmit_io.data_out[0].drive.D0};
  int line_input_changes = 0;
  always @(line_inputs)
    if ($realtime > 50.0 && $realtime != clk125_rise) begin
      line_input_changes++;
      if (line_input_changes <= 3)
        fail($sformatf("ODDRX1F input changed %0.2f ns after the clk125 edge", $realtime - clk125_rise));
    end

  // ------------------------------------------------------------------
  // scenario helpers
  // ------------------------------------------------------------------

  task automatic mark_pending_optional();
    for (int i = 0; i < rx_expected.size(); i++) id_optional[rx_expected[i]] = 1;
    for (int i = 0; i < tx_expected.size(); i++)
      if (id_written[tx_expected[i]]) id_optional[tx_expected[i]] = 1;
  endtask

  task automatic random_rx_traffic(input int count, input int gap_choice);
    int id, length, kind, gap, error_at;
    for (int n = 0; n < count; n++) begin
      kind = $urandom(seed) % 10;
      case (kind)
        0: length = 1 + $urandom(seed) % 63;            // runt
        1: length = 1523 + $urandom(seed) % 600;        // oversize
        2: length = 64;
        3: length = 1522;
        default: length = 64 + $urandom(seed) % 1459;
      endcase
      id = new_frame(length, ($urandom(seed) % 5) != 0);
      error_at = (($urandom(seed) % 12) == 0) ? int'($urandom(seed) % length) : -1;
      case (gap_choice)
        0: gap = 12;
        1: gap = 8;
        default: gap = 2 + $urandom(seed) % 11;
      endcase
      send_rx(id, gap, error_at);
      if (($urandom(seed) % 16) == 0) line_q.push_back(line_symbol(0, 0, 0, 0, 1, 8'h0E));   // false carrier
      while (line_q.size() > 4000) @(posedge phy_clk);
    end
  endtask

  task automatic random_tx_traffic(input int count, input bit spaced);
    int id, length, frames_before;
    for (int n = 0; n < count; n++) begin
      length = (($urandom(seed) % 4) == 0) ? 64 : 64 + $urandom(seed) % 1459;
      id = new_frame(length, 1);
      frames_before = frames_on_wire;
      if (($urandom(seed) % 10) == 0)
        send_tx(id, $urandom(seed) % 2, 1 + $urandom(seed) % ((length + 3) / 4 - 1), -1, 0);
      else
        send_tx(id, $urandom(seed) % 2, -1, -1, 0);
      if (spaced) begin
        while (frames_on_wire == frames_before) @(posedge clk125);
        repeat ($urandom(seed) % 20) @(posedge clk125);
      end else begin
        while (writer_q.size() > 2000) @(posedge core_clk);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // scenario
  // ------------------------------------------------------------------

  int id;
  int count_before;
  time quiet_start;
  real early_lag, late_lag;
  int quarter;

  initial begin
    void'($urandom(seed));
    set_rx_ppm(-100.0);

    // power-up: every reset released apart
    #100;
    @(posedge core_clk); #0.5 core_rst = 0; power_up_rst = 0;
    #50;
    @(posedge clk125); #0.5 tx_rst = 0;
    #50;
    @(posedge core_clk); #0.5 rx_rst_req = 0;
    #300;
    if (!rxc_present) fail("RXC not seen after reset");
    if (!link_up || link_speed != 2'b01 || !link_duplex) fail("in-band status not decoded");

    // normal receive with random gaps, and transmit back to back
    $display("%0t: receive and transmit traffic", $time);
    reader_percent = 70;
    mark_error_counts();
    fork
      random_rx_traffic(TRAFFIC, 2);
      random_tx_traffic(TRAFFIC, 0);
    join
    wait_rx_line_idle();
    wait_writer_idle();
    #20000;
    check_error_counts("traffic", 1);

    // receive gaps of exactly 8 and 12 bytes, reader always ready
    $display("%0t: back-to-back receive, 8- and 12-byte gaps", $time);
    reader_percent = 100;
    measure_latency = 1;
    random_rx_traffic(TRAFFIC / 3, 1);
    random_rx_traffic(TRAFFIC / 3, 0);
    wait_rx_line_idle();
    #20000;
    measure_latency = 0;

    // transmit with the next frame written only after the line went idle
    $display("%0t: spaced transmit", $time);
    minimum_gap_required = 12;
    measure_latency = 1;
    mark_error_counts();
    random_tx_traffic(30, 1);
    wait_writer_idle();
    #20000;
    check_error_counts("spaced transmit", 1);
    measure_latency = 0;
    minimum_gap_required = 8;

    // transmit underrun: the writer stops for 2 us in mid-frame
    $display("%0t: transmit underrun", $time);
    count_before = wire_error_frames;
    mark_error_counts();
    for (int n = 0; n < 3; n++) begin
      id = new_frame(600, 1);
      send_tx(id, 1, -1, 8 + 10 * n, 150);
      id = new_frame(200, 1);
      send_tx(id, 1, -1, -1, 0);
    end
    wait_writer_idle();
    #20000;
    if (wire_error_frames - count_before != 3)
      fail($sformatf("%0d frames ended with TX_ER for 3 underruns", wire_error_frames - count_before));
    check_error_counts("underrun", 1);

    // An oversize frame cuts through, runs the TX FIFO dry at its 1522nd byte and is
    // then aborted once its status arrives, which must count once. An abort word with
    // no data before it sends nothing and must not count.
    $display("%0t: underrun, then an abort word for the same frame", $time);
    mark_error_counts();
    for (int n = 0; n < 3; n++) begin
      id = new_frame(1600 + 200 * n, 1);
      send_tx(id, 0, 381, 381, 1500);
      id = new_frame(100, 1);
      send_tx(id, 1, -1, -1, 0);
    end
    id = new_frame(100, 1);
    send_tx(id, 0, 0, -1, 0);
    id = new_frame(100, 1);
    send_tx(id, 1, -1, -1, 0);
    wait_writer_idle();
    #20000;
    check_error_counts("underrun and abort", 1);

    // receive FIFO overflow: reader stalled while 40 long frames arrive
    $display("%0t: receive FIFO overflow", $time);
    overflow_mode = 1;
    reader_percent = 0;
    count_before = rx_markers;
    for (int n = 0; n < 40; n++) begin
      id = new_frame(1000 + $urandom(seed) % 522, 1);
      send_rx(id, 12, -1);
    end
    wait_rx_line_idle();
    #2000;
    overflow_mode = 0;
    reader_percent = 100;
    #20000;
    if (rx_markers == count_before) fail("no overflow marker seen");

    // each reset alone in mid-frame, then traffic at once
    $display("%0t: receive reset in mid-frame", $time);
    reader_percent = 50;
    for (int n = 0; n < 6; n++) begin
      count_before = rx_whole;
      id = new_frame(1400, 1);
      send_rx(id, 12, -1);
      id = new_frame(1400, 1);
      send_rx(id, 12, -1);
      repeat (1500 + $urandom(seed) % 600) @(posedge phy_clk);
      @(posedge core_clk); #0.5;
      rx_rst_req = 1;
      rx_disturbed = 1;
      closure_allowed = 1;
      mark_pending_optional();
      repeat (1 + $urandom(seed) % 5) @(posedge core_clk);
      #0.5 rx_rst_req = 0;
      #100 rx_disturbed = 0;
      wait_rx_line_idle();
      #20000;
      closure_allowed = 0;
    end

    // a frame whose preamble starts as the receive reset ends must arrive whole
    $display("%0t: receive access right after reset", $time);
    reader_percent = 100;
    wait_rx_line_idle();
    @(posedge core_clk); #0.5 rx_rst_req = 1;
    repeat (3) @(posedge core_clk);
    id = new_frame(64, 1);
    id_force[id] = 1;
    #0.5 rx_rst_req = 0;
    send_rx(id, 0, -1);
    wait_rx_line_idle();
    #5000;

    // a frame cut by a transmit reset must end with TX_ER, as for a core reset
    $display("%0t: transmit reset in mid-frame", $time);
    cut_needs_error = 1;
    count_before = cuts_with_error;
    mark_error_counts();
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 3; k++) begin
        id = new_frame(1000, 1);
        send_tx(id, 1, -1, -1, 0);
      end
      repeat (400 + $urandom(seed) % 800) @(posedge clk125);
      #0.5 tx_rst = 1;
      tx_disturbed = 1;
      mark_pending_optional();
      repeat (1 + $urandom(seed) % 4) @(posedge clk125);
      #0.5 tx_rst = 0;
      // the next frame is written in the first cycle the FIFO has room
      id = new_frame(100, 1);
      send_tx(id, 1, -1, -1, 0);
      wait_writer_idle();
      #30000;
      tx_disturbed = 0;
    end
    cut_needs_error = 0;
    if (cuts_with_error == count_before) fail("no frame cut in its data by a transmit reset");
    check_error_counts("transmit reset", 1);

    // The whole frame is in the TX FIFO before the reset cuts it on the line, so it must
    // count in counter 11 alone. The short frame behind it is lost in the FIFO and
    // counts nowhere.
    $display("%0t: transmit reset after the last word was written", $time);
    cut_needs_error = 1;
    count_before = cuts_with_error;
    mark_error_counts();
    for (int n = 0; n < 4; n++) begin
      id = new_frame(1500, 1);
      send_tx(id, 1, -1, -1, 0);
      id = new_frame(64, 1);
      send_tx(id, 1, -1, -1, 0);
      wait_writer_idle();
      while (!wire_active || wire_len < 900) @(posedge clk125);
      repeat ($urandom(seed) % 400) @(posedge clk125);
      #(0.5 + ($urandom(seed) % 70) / 10.0);
      tx_rst = 1;
      tx_disturbed = 1;
      mark_pending_optional();
      repeat (1 + $urandom(seed) % 4) @(posedge clk125);
      #0.5 tx_rst = 0;
      id = new_frame(100, 1);
      send_tx(id, 1, -1, -1, 0);
      wait_writer_idle();
      #30000;
      tx_disturbed = 0;
    end
    cut_needs_error = 0;
    if (cuts_with_error - count_before != 4)
      fail($sformatf("%0d of 4 whole frames in the TX FIFO cut by a transmit reset", cuts_with_error - count_before));
    check_error_counts("transmit reset after the last word", 1);

    $display("%0t: core reset in mid-frame", $time);
    reader_percent = 50;
    watch_link = 1;
    cut_needs_error = 1;
    mark_error_counts();
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 3; k++) begin
        id = new_frame(1000, 1);
        send_tx(id, 1, -1, -1, 0);
        id = new_frame(1000, 1);
        send_rx(id, 12, -1);
      end
      repeat (600 + $urandom(seed) % 800) @(posedge core_clk);
      #0.5 core_rst = 1;
      tx_disturbed = 1;
      rx_disturbed = 1;
      mark_pending_optional();
      repeat (1 + $urandom(seed) % 4) @(posedge core_clk);
      #0.5 core_rst = 0;
      id = new_frame(100, 1);
      send_tx(id, 1, -1, -1, 0);
      #100 rx_disturbed = 0;
      wait_writer_idle();
      wait_rx_line_idle();
      #30000;
      tx_disturbed = 0;
    end
    reader_percent = 100;
    watch_link = 0;
    cut_needs_error = 0;
    if (link_up !== 1'b1 || rxc_present !== 1'b1) fail("link or RXC lost after core reset");
    check_error_counts("core reset", 0);

    // A card reset asserts every reset of the port at once, between clock edges. The
    // frames cut by it must still end with TX_ER.
    $display("%0t: card reset in mid-frame", $time);
    cut_needs_error = 1;
    count_before = cuts_with_error;
    mark_error_counts();
    for (int n = 0; n < 6; n++) begin
      for (int k = 0; k < 3; k++) begin
        id = new_frame(1000, 1);
        send_tx(id, 1, -1, -1, 0);
      end
      repeat (400 + $urandom(seed) % 800) @(posedge clk125);
      #(0.5 + ($urandom(seed) % 70) / 10.0);
      power_up_rst = 1;
      core_rst = 1;
      tx_rst = 1;
      rx_rst_req = 1;
      tx_disturbed = 1;
      mark_pending_optional();
      #100;
      @(posedge core_clk); #0.5 core_rst = 0; power_up_rst = 0;
      @(posedge clk125); #0.5 tx_rst = 0;
      @(posedge core_clk); #0.5 rx_rst_req = 0;
      id = new_frame(100, 1);
      send_tx(id, 1, -1, -1, 0);
      wait_writer_idle();
      #30000;
      tx_disturbed = 0;
    end
    cut_needs_error = 0;
    if (cuts_with_error == count_before) fail("no frame cut in its data by a card reset");
    check_error_counts("card reset", 0);
    if (!rxc_present || !link_up) fail("RXC or link not back after the card reset");

    // link status and RXC presence, with the receive path held in reset
    $display("%0t: link status and RXC presence", $time);
    @(posedge core_clk); #0.5 rx_rst_req = 1;
    inband = 4'b0010;   // half duplex, 100 Mb/s encoding, link down
    #1000;
    if (link_up || link_duplex || link_speed != 2'b01) fail("link-down status not seen during receive reset");
    inband = 4'b1101;
    #1000;
    if (!link_up || !link_duplex || link_speed != 2'b10) fail("link-up status not seen during receive reset");
    phy_clock_on = 0;
    quiet_start = $time;
    wait (!rxc_present);
    if ($time - quiet_start < 1900 || $time - quiet_start > 2300)
      fail($sformatf("rxc_present fell %0t after RXC stopped", $time - quiet_start));
    #10;
    if (link_up) fail("link_up stays with RXC absent");
    #3000;
    phy_clock_on = 1;
    #500;
    if (!rxc_present || !link_up) fail("RXC or link not back while in receive reset");
    inband = 4'b1011;
    #500;
    @(posedge core_clk); #0.5 rx_rst_req = 0;
    #1000;

    // loop-back at +200 ppm: the transmit side must keep up through the short gap
    $display("%0t: loop-back, receive clock 200 ppm fast", $time);
    set_rx_ppm(200.0);
    #1000;
    mark_error_counts();
    loopback = 1;
    for (int n = 0; n < LOOP_LONG; n++) begin
      id = new_frame(1518, 1);
      send_rx(id, 12, -1);
      while (line_q.size() > 4000) @(posedge phy_clk);
    end
    wait_rx_line_idle();
    #30000;
    quarter = lag.size() / 4;
    early_lag = 0;
    late_lag = 0;
    for (int i = 0; i < quarter; i++) if (lag[i] > early_lag) early_lag = lag[i];
    for (int i = lag.size() - quarter; i < lag.size(); i++) if (lag[i] > late_lag) late_lag = lag[i];
    $display("loop-back 1518: %0d frames, lag first quarter %0.1f ns, last quarter %0.1f ns",
             lag.size(), early_lag, late_lag);
    if (lag.size() != LOOP_LONG) fail($sformatf("%0d of %0d loop-back frames", lag.size(), LOOP_LONG));
    if (late_lag > early_lag + 40.0) fail("transmit lag grows behind a fast receive clock");
    lag.delete();
    for (int n = 0; n < LOOP_SHORT; n++) begin
      id = new_frame(64, 1);
      send_rx(id, 12, -1);
      while (line_q.size() > 4000) @(posedge phy_clk);
    end
    wait_rx_line_idle();
    #30000;
    quarter = lag.size() / 4;
    early_lag = 0;
    late_lag = 0;
    for (int i = 0; i < quarter; i++) if (lag[i] > early_lag) early_lag = lag[i];
    for (int i = lag.size() - quarter; i < lag.size(); i++) if (lag[i] > late_lag) late_lag = lag[i];
    $display("loop-back 64: %0d frames, lag first quarter %0.1f ns, last quarter %0.1f ns",
             lag.size(), early_lag, late_lag);
    if (lag.size() != LOOP_SHORT) fail($sformatf("%0d of %0d loop-back frames", lag.size(), LOOP_SHORT));
    if (late_lag > early_lag + 40.0) fail("transmit lag grows behind a fast receive clock");
    loopback = 0;
    check_error_counts("loop-back", 1);

    // final accounting
    for (int i = 0; i < rx_expected.size(); i++)
      if (!id_optional[rx_expected[i]]) fail($sformatf("frame %0d never received", rx_expected[i]));
    for (int i = 0; i < tx_expected.size(); i++)
      if (!id_optional[tx_expected[i]]) fail($sformatf("frame %0d never transmitted", tx_expected[i]));
    if (gaps_short == 0 || gaps_normal == 0) fail("8- and 12-byte transmit gaps not both seen");
    if (rx_closures == 0) fail("no reader closure exercised");
    if (sent_pulses > wire_whole_frames)
      fail($sformatf("%0d counter 10 events in all for %0d frames sent whole", sent_pulses, wire_whole_frames));
    if (error_pulses > wire_error_frames)
      fail($sformatf("%0d counter 11 events in all for %0d frames ended with TX_ER", error_pulses, wire_error_frames));

    $display("latency: last byte on RXD to status word read %0.1f ns, first word written to TX_EN %0.1f ns",
             rx_latency, tx_latency);
    $display("receive: %0d whole, %0d markers, %0d closures, %0d skipped (optional)",
             rx_whole, rx_markers, rx_closures, rx_skipped);
    $display("counter events: %0d in 10, %0d in 11", sent_pulses, error_pulses);
    $display("transmit: %0d good, %0d with TX_ER, %0d cut by reset, %0d skipped; gaps: %0d of 8, %0d of 12 or more, %0d other, minimum %0d",
             tx_good, tx_errors_seen, tx_cut, tx_skipped, gaps_short, gaps_normal, gaps_other, min_gap);
    if (errors == 0) $display("PASS tb_mac_port");
    else $display("FAIL tb_mac_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    fail("timeout");
    $display("FAIL tb_mac_port: %0d errors", errors);
    $finish;
  end

endmodule
