// Unit testbench of port_lane: frames in, lookup requests and verdicts, frames out
`timescale 1ns/1ps
module tb_port_lane;

  import ackf_pkg::*;

  localparam int  PORT        = 5;
  localparam real CORE_PERIOD = 13.333;
  localparam int  MAX_FRAMES  = 1600;
  localparam int  MAX_BYTES   = 1536;
  localparam int  MAX_WORDS   = 200000;
  localparam int  TX_DEPTH    = 40;

  // start deadline and transmit room of the hold buffer
  localparam int  START_DEADLINE = 212;
  localparam int  TX_AHEAD       = 12;

  // outcome codes
  localparam int OUT_DROP  = 0;
  localparam int OUT_PASS  = 1;
  localparam int OUT_ABORT = 2;
  localparam int OUT_MAYBE = 3;

  // class codes
  localparam int CL_NON_IPV4    = 0;
  localparam int CL_NON_TCP     = 1;
  localparam int CL_FRAGMENT    = 2;
  localparam int CL_MALFORMED   = 3;
  localparam int CL_SHED        = 4;
  localparam int CL_UNAVAILABLE = 5;
  localparam int CL_SYN         = 6;
  localparam int CL_LOOKUP      = 7;
  localparam int CL_BYPASS      = 8;
  localparam int CL_LATE        = 9;

  // clock and cycle count
  logic   core_clk = 1'b0;
  longint cycle    = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always @(posedge core_clk) cycle <= cycle + 1;

  // device under test
  logic                core_rst;
  logic                filter_en;
  logic                table_ready;
  logic                quarantine;
  logic [5:0]          policy;
  logic [1:0]          port_epoch;
  logic                rx_word_valid;
  logic [35:0]         rx_word;
  logic                rx_word_ready;
  logic                req_valid;
  logic [REQ_W-1:0]    req_data;
  logic                req_ready;
  logic                verdict_valid;
  logic [2:0]          verdict_port;
  logic [7:0]          verdict_handle;
  logic                verdict_pass;
  logic                verdict_window;
  logic                tx_word_valid;
  logic [35:0]         tx_word;
  logic [10:0]         tx_free;
  logic [15:0]         port_event;
  logic [10:0]         rx_bytes;
  logic [19:0]         capture_rate = '0;
  logic                late_pass = 1'b0;
  logic [4:0]          capture_pops;
  logic                capture_valid;
  logic                capture_first;
  logic [31:0]         capture_data;

  port_lane #(.PORT(PORT), .TX_WORDS(TX_DEPTH)) dut (
    .core_clk, .core_rst, .filter_en, .table_ready, .quarantine, .policy, .late_pass, .port_epoch,
    .rx_word_valid, .rx_word, .rx_word_ready,
    .req_valid, .req_data, .req_ready,
    .verdict_valid, .verdict_port, .verdict_handle, .verdict_pass, .verdict_window,
    .tx_word_valid, .tx_word, .tx_free,
    .capture_rate, .capture_pops, .capture_valid, .capture_first, .capture_data,
    .port_event, .rx_bytes
  );

  // Every time_base copy counts core_clk edges from 0, so the cycle count gives the
  // time stamp that a frame's request must carry from its allocation.
  logic [TIME_W-1:0] alloc_time [64];
  longint            alloc_cycle [64];

  always @(posedge core_clk)
    if (dut.alloc) begin
      alloc_time[dut.alloc_index]  = TIME_W'(cycle);
      alloc_cycle[dut.alloc_index] = cycle;
    end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // registered shortcuts of the lane against what they stand for
  // The hold buffer keeps the head slot, the live slots, the last-word test, the store
  // word count and the sampling tests in registers, and the parser its word positions.
  // Each is compared here in every cycle with the RAM or the comparison that it
  // replaces, a cycle late where the register is meant to lag.
  logic [8:0]  parser_word_index;
  logic [8:0]  parser_ip_end;
  logic [31:0] parser_word_three;
  logic        parser_ip_ready;
  logic [8:0]  slot_decision;
  logic [2:0]  slot_verdict;
  logic [13:0] slot_end;
  logic [11:0] pointer_distance;
  logic [6:0]  live_head;
  logic [6:0]  live_tail;
  logic        slots_sampled = 1'b0;

  assign parser_word_index = dut.parser.frame_active ? dut.parser.word_count : 9'd0;
  assign parser_ip_end     = {5'd0, dut.parser.ihl} + 9'd3;
  assign parser_ip_ready   = parser_word_index > 9'd3
                          && {parser_word_three[7:0], parser_word_three[15:8]} == 16'h0800
                          && parser_word_three[23:20] == 4'd4 && parser_word_three[19:16] >= 4'd5;

  // the parser's word 3, as the position and shape checks below read it
  always @(posedge core_clk)
    if (dut.parser.take && dut.parser.is_data && parser_word_index == 9'd3)
      parser_word_three <= dut.parser.in_word[31:0];

  always @(posedge core_clk) begin
    if (!core_rst && slots_sampled) begin
      if (dut.buffer.head_decision !== slot_decision)
        fail("head decision copy differs from its slot");
      if (dut.buffer.head_verdict !== slot_verdict)
        fail("head verdict copy differs from its slot");
      if (dut.buffer.head_end !== slot_end)
        fail("head end copy differs from its slot");
      if (dut.buffer.stored !== pointer_distance)
        fail("store word count differs from the pointers");
      if (dut.buffer.verdict_in
          && dut.buffer.verdict_live !== ({1'b0, dut.buffer.verdict_index - live_head[5:0]}
                                          < live_tail - live_head))
        fail("live slot bit differs from the ring distance");
    end
    slot_decision    = dut.buffer.decision_ram[dut.buffer.head[5:0]];
    case (dut.buffer.head[5:4])
      2'd0:    slot_verdict = dut.buffer.verdict_bank[0].slot[dut.buffer.head[3:0]];
      2'd1:    slot_verdict = dut.buffer.verdict_bank[1].slot[dut.buffer.head[3:0]];
      2'd2:    slot_verdict = dut.buffer.verdict_bank[2].slot[dut.buffer.head[3:0]];
      default: slot_verdict = dut.buffer.verdict_bank[3].slot[dut.buffer.head[3:0]];
    endcase
    slot_end         = dut.buffer.end_ram[dut.buffer.head[5:0]];
    pointer_distance = dut.buffer.write_pointer - dut.buffer.read_pointer;
    live_head        = dut.buffer.advanced ? dut.buffer.head - 7'd1 : dut.buffer.head;
    live_tail        = dut.buffer.tail_seen;
    slots_sampled    = !core_rst;
    if (!core_rst && dut.buffer.state_send && dut.buffer.head_done
        && dut.buffer.at_last !== (dut.buffer.read_address == dut.buffer.head_last))
      fail("last-word test differs from the address compare");
    if (!core_rst && dut.buffer.start && dut.buffer.head_done
        && dut.buffer.read_address == dut.buffer.head_last)
      fail("a frame starts at its last word");
    if (!core_rst && dut.buffer.state_drop
        && dut.buffer.selected !== (dut.buffer.rate[2 * dut.buffer.drop_reason +: 2] == 2'd1
            || (dut.buffer.rate[2 * dut.buffer.drop_reason +: 2] == 2'd2
                && dut.buffer.sample_count[dut.buffer.drop_reason][3:0] == 4'd0)
            || (dut.buffer.rate[2 * dut.buffer.drop_reason +: 2] == 2'd3
                && dut.buffer.sample_count[dut.buffer.drop_reason] == 8'd0)))
      fail("registered sampling test differs from the count");
    if (!core_rst && dut.buffer.read_next !== dut.buffer.read_pointer + 12'd1)
      fail("read_next differs from the read pointer");
    // A copy reads 16 words whatever the frame's length, and the words past its end are
    // sent as 0, so only reads inside the frame count.
    if (!core_rst && dut.buffer.write_enable && !dut.buffer.quarantine
        && dut.buffer.store_read_address == dut.buffer.write_pointer[10:0]
        && (dut.buffer.issue_read
            || (dut.buffer.copying && 11'(dut.buffer.copy_address - dut.buffer.read_pointer[10:0])
                                      <= 11'(dut.buffer.head_last - dut.buffer.read_pointer[10:0]))))
      fail("a store read meets a write to the same word");
    if (!core_rst && !$isunknown(dut.parser.ihl)) begin
      // Below word 4 the header length is the previous frame's, and the positions are clear.
      if (dut.parser.at_ip_end !== (parser_word_index >= 9'd4 && parser_word_index == parser_ip_end)
          || dut.parser.at_tcp_ports !== (parser_word_index >= 9'd4 && parser_word_index == parser_ip_end + 9'd1)
          || dut.parser.at_tcp_sequence !== (parser_word_index >= 9'd4 && parser_word_index == parser_ip_end + 9'd2)
          || dut.parser.at_tcp_ack !== (parser_word_index >= 9'd4 && parser_word_index == parser_ip_end + 9'd3)
          || dut.parser.at_tcp_window !== (parser_word_index >= 9'd4 && parser_word_index == parser_ip_end + 9'd4))
        fail("parser word position differs from the index");
      if (dut.parser.in_checksum !== (parser_word_index >= 9'd4 && parser_word_index <= parser_ip_end)
          || dut.parser.in_checksum_high !== (parser_word_index >= 9'd4 && parser_word_index < parser_ip_end))
        fail("parser checksum span differs from the index");
      if (dut.parser.ip_ready !== parser_ip_ready)
        fail("parser IPv4 shape flag differs from word 3");
    end
    if (!core_rst) begin
      for (int k = 1; k <= 8; k++)
        if (dut.parser.at_word[k] !== (parser_word_index == 9'(k)))
          fail($sformatf("parser flag of word %0d differs from the index", k));
      if (dut.parser.queue_full !== (dut.parser.queue_write == {~dut.parser.queue_read[2], dut.parser.queue_read[1:0]})
          || dut.parser.queue_waiting !== (dut.parser.queue_write != dut.parser.queue_read))
        fail("parser queue flags differ from the pointers");
      if (dut.parser.event_tcp
          && dut.parser.source_lower !== ({dut.parser.source_ip, dut.parser.source_port}
                                          <= {dut.parser.destination_ip, dut.parser.destination_port}))
        fail("parser key order differs from the key fields");
      if (dut.parser.take && dut.parser.is_data && dut.parser.in_checksum
          && !$isunknown(dut.parser.checksum_sum)
          && dut.parser.checksum_next !== {2'd0, dut.parser.checksum_sum[15:0]}
                                         + {16'd0, dut.parser.checksum_sum[17:16]}
                                         + {2'd0, dut.parser.low_half}
                                         + {2'd0, dut.parser.checksum_high})
        fail("parser checksum step differs from the plain sum");
    end
  end

  // random numbers (xorshift, same sequence in every simulator)
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  // frame store of the testbench
  logic [7:0]  frame_byte [MAX_FRAMES][MAX_BYTES];
  int          frame_length  [MAX_FRAMES];
  logic [5:0]  frame_errors  [MAX_FRAMES];
  int          frame_outcome [MAX_FRAMES];
  int          frame_class   [MAX_FRAMES];
  logic        frame_verdict [MAX_FRAMES];
  logic        frame_engine_pass [MAX_FRAMES];
  logic        frame_window_failed [MAX_FRAMES];
  logic        frame_wants_request [MAX_FRAMES];
  logic [REQ_W-1:0] frame_request [MAX_FRAMES];
  longint      frame_header_cycle [MAX_FRAMES];
  longint      frame_last_cycle   [MAX_FRAMES];
  longint      frame_request_cycle [MAX_FRAMES];
  longint      frame_verdict_cycle [MAX_FRAMES];
  longint      frame_out_cycle    [MAX_FRAMES];
  int          frame_header_word  [MAX_FRAMES];
  int          frame_count = 0;

  // frame specification, set before build_frame
  logic [15:0] spec_ether;
  int          spec_version, spec_ihl, spec_doff, spec_payload, spec_total_adjust;
  int          spec_length, spec_cut, spec_proto, spec_fragment_offset;
  logic        spec_more_fragments, spec_bad_checksum;
  logic [7:0]  spec_flags;
  logic [31:0] spec_source_ip, spec_destination_ip, spec_seq, spec_ack;
  logic [15:0] spec_source_port, spec_destination_port, spec_window;
  logic [5:0]  spec_errors;
  logic        spec_engine_pass;
  logic        spec_window_failed;
  int          spec_expect;
  int          spec_class;

  task automatic default_spec();
    spec_ether            = 16'h0800;
    spec_version          = 4;
    spec_ihl              = 5;
    spec_doff             = 5;
    spec_payload          = 0;
    spec_total_adjust     = 0;
    spec_length           = 0;
    spec_cut              = 0;
    spec_proto            = 6;
    spec_fragment_offset  = 0;
    spec_more_fragments   = 1'b0;
    spec_bad_checksum     = 1'b0;
    spec_flags            = 8'h10;
    spec_source_ip        = 32'h0a00_0001 + (next_random() & 32'hff);
    spec_destination_ip   = 32'hc0a8_0101 - (next_random() & 32'hff);
    spec_source_port      = 16'(next_random());
    spec_destination_port = 16'd443;
    spec_seq              = next_random();
    spec_ack              = next_random();
    spec_window           = 16'(next_random());
    spec_errors           = '0;
    spec_engine_pass      = 1'b1;
    spec_window_failed    = 1'b0;
    spec_expect           = -1;
    spec_class            = -1;
  endtask

  // current configuration, as the testbench expects the lane to see it
  logic [5:0] expect_policy;
  logic       expect_filter;
  logic       expect_table;

  function automatic logic [15:0] ones_sum(input int id, input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {frame_byte[id][first + i], frame_byte[id][first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // Build frame frame_count from the spec, classify it and queue its words.
  task automatic build_frame(output int id);
    int n, ip_bytes, tcp_bytes, total, tcp_start, length;
    logic [15:0] checksum;
    id = frame_count;
    frame_count++;
    if (frame_count > MAX_FRAMES) $fatal(1, "testbench frame table full");
    for (int i = 0; i < MAX_BYTES; i++) frame_byte[id][i] = 8'h00;

    // Ethernet header, frame number in both addresses
    frame_byte[id][0] = 8'h02;
    frame_byte[id][1] = 8'h11;
    frame_byte[id][2] = 8'h22;
    frame_byte[id][3] = 8'h33;
    frame_byte[id][4] = 8'(id >> 8);
    frame_byte[id][5] = 8'(id);
    frame_byte[id][6] = 8'h02;
    frame_byte[id][7] = 8'h44;
    frame_byte[id][8] = 8'h55;
    frame_byte[id][9] = 8'h66;
    frame_byte[id][10] = 8'(id >> 8);
    frame_byte[id][11] = 8'(id);
    frame_byte[id][12] = spec_ether[15:8];
    frame_byte[id][13] = spec_ether[7:0];
    n = 14;

    if (spec_ether == 16'h0800) begin
      ip_bytes  = (spec_ihl < 5 ? 5 : spec_ihl) * 4;
      tcp_bytes = spec_proto == 6 ? (spec_doff < 5 ? 5 : spec_doff) * 4 : 8;
      total     = ip_bytes + tcp_bytes + spec_payload + spec_total_adjust;
      frame_byte[id][14] = {4'(spec_version), 4'(spec_ihl)};
      frame_byte[id][15] = 8'h00;
      frame_byte[id][16] = 8'(total >> 8);
      frame_byte[id][17] = 8'(total);
      frame_byte[id][18] = 8'(id >> 8);
      frame_byte[id][19] = 8'(id);
      frame_byte[id][20] = {2'b00, spec_more_fragments, 5'(spec_fragment_offset >> 8)};
      frame_byte[id][21] = 8'(spec_fragment_offset);
      frame_byte[id][22] = 8'd64;
      frame_byte[id][23] = 8'(spec_proto);
      frame_byte[id][24] = 8'h00;
      frame_byte[id][25] = 8'h00;
      {frame_byte[id][26], frame_byte[id][27], frame_byte[id][28], frame_byte[id][29]} = spec_source_ip;
      {frame_byte[id][30], frame_byte[id][31], frame_byte[id][32], frame_byte[id][33]} = spec_destination_ip;
      for (int i = 34; i < 14 + ip_bytes; i++) frame_byte[id][i] = 8'(next_random());
      checksum = ~ones_sum(id, 14, ip_bytes);
      if (spec_bad_checksum) checksum = checksum ^ 16'h0100;
      frame_byte[id][24] = checksum[15:8];
      frame_byte[id][25] = checksum[7:0];
      n = 14 + ip_bytes;

      tcp_start = n;
      if (spec_proto == 6) begin
        {frame_byte[id][n], frame_byte[id][n+1]}     = spec_source_port;
        {frame_byte[id][n+2], frame_byte[id][n+3]}   = spec_destination_port;
        {frame_byte[id][n+4], frame_byte[id][n+5], frame_byte[id][n+6], frame_byte[id][n+7]} = spec_seq;
        {frame_byte[id][n+8], frame_byte[id][n+9], frame_byte[id][n+10], frame_byte[id][n+11]} = spec_ack;
        frame_byte[id][n+12] = {4'(spec_doff), 4'h0};
        frame_byte[id][n+13] = spec_flags;
        {frame_byte[id][n+14], frame_byte[id][n+15]} = spec_window;
        frame_byte[id][n+16] = 8'(next_random());
        frame_byte[id][n+17] = 8'(next_random());
        for (int i = tcp_start + 18; i < tcp_start + tcp_bytes; i++) frame_byte[id][i] = 8'(next_random());
      end else begin
        for (int i = tcp_start; i < tcp_start + tcp_bytes; i++) frame_byte[id][i] = 8'(next_random());
      end
      n = tcp_start + tcp_bytes;
      for (int i = 0; i < spec_payload; i++) frame_byte[id][n + i] = 8'(next_random());
      n = n + spec_payload;
    end else begin
      for (int i = 0; i < spec_payload; i++) frame_byte[id][n + i] = 8'(next_random());
      n = n + spec_payload;
    end

    // pad and FCS
    length = n + 4;
    if (length < 64) length = 64;
    if (spec_length > length) length = spec_length;
    for (int i = length - 4; i < length; i++) frame_byte[id][i] = 8'(next_random());
    if (spec_cut > 0) length = spec_cut;
    frame_length[id] = length;
    frame_errors[id] = spec_errors;
    frame_engine_pass[id] = spec_engine_pass;
    frame_window_failed[id] = spec_window_failed;
    classify(id);
  endtask

  // Classifier of the testbench: the rules as written, on bytes
  task automatic classify(input int id);
    int n, ihl, total, doff, tcp;
    logic [15:0] ether;
    logic [47:0] source_end, destination_end;
    logic [REQ_W-1:0] request;
    int cls;
    logic wants;
    n = frame_length[id];
    ether = {frame_byte[id][12], frame_byte[id][13]};
    ihl = frame_byte[id][14][3:0];
    total = {frame_byte[id][16], frame_byte[id][17]};
    tcp = 14 + ihl * 4;
    doff = frame_byte[id][tcp + 12][7:4];
    wants = 1'b0;
    if (ether != 16'h0800)
      cls = CL_NON_IPV4;
    else if (frame_byte[id][14][7:4] != 4'd4 || ihl < 5)
      cls = CL_MALFORMED;
    else if (n < 14 + ihl * 4 || ones_sum(id, 14, ihl * 4) != 16'hffff || total < ihl * 4)
      cls = CL_MALFORMED;
    else begin
      if (frame_byte[id][20][5] || {frame_byte[id][20][4:0], frame_byte[id][21]} != 0)
        cls = CL_FRAGMENT;
      else if (frame_byte[id][23] != 8'd6)
        cls = CL_NON_TCP;
      else if (n < tcp + 16)
        cls = CL_MALFORMED;
      else if (doff < 5 || ihl * 4 + doff * 4 > total)
        cls = CL_MALFORMED;
      else if (frame_byte[id][tcp + 13][1])
        cls = CL_SYN;
      else begin
        cls = CL_LOOKUP;
        wants = 1'b1;
      end
      // length rule, known only at the end of the frame
      if (total + 18 > n) cls = CL_MALFORMED;
    end
    if (!expect_filter) begin
      cls = CL_BYPASS;
      wants = 1'b0;
    end else if (wants && !expect_table) begin
      wants = 1'b0;
      cls = cls == CL_LOOKUP ? CL_UNAVAILABLE : cls;
    end
    if (spec_class >= 0) begin
      if (spec_class == CL_SHED) wants = 1'b0;
      if (cls == CL_LOOKUP) cls = spec_class;
    end

    // expected request
    source_end      = {frame_byte[id][26], frame_byte[id][27], frame_byte[id][28], frame_byte[id][29],
                       frame_byte[id][tcp], frame_byte[id][tcp + 1]};
    destination_end = {frame_byte[id][30], frame_byte[id][31], frame_byte[id][32], frame_byte[id][33],
                       frame_byte[id][tcp + 2], frame_byte[id][tcp + 3]};
    request = '0;
    if (source_end <= destination_end) begin
      request[RQ_KEY +: KEY_W] = {source_end[47:16], destination_end[47:16], source_end[15:0], destination_end[15:0]};
      request[RQ_DIR] = 1'b0;
    end else begin
      request[RQ_KEY +: KEY_W] = {destination_end[47:16], source_end[47:16], destination_end[15:0], source_end[15:0]};
      request[RQ_DIR] = 1'b1;
    end
    request[RQ_SEQ +: 32] = {frame_byte[id][tcp + 4], frame_byte[id][tcp + 5], frame_byte[id][tcp + 6], frame_byte[id][tcp + 7]};
    request[RQ_ACK +: 32] = {frame_byte[id][tcp + 8], frame_byte[id][tcp + 9], frame_byte[id][tcp + 10], frame_byte[id][tcp + 11]};
    request[RQ_LEN +: 16] = 16'(total - ihl * 4 - doff * 4);
    request[RQ_WIN +: 16] = {frame_byte[id][tcp + 14], frame_byte[id][tcp + 15]};
    request[RQ_FLAGS +: 8] = frame_byte[id][tcp + 13];
    frame_request[id] = request;
    frame_wants_request[id] = wants;
    frame_header_word[id] = (tcp + 16 + 3) / 4 - 1;
    frame_class[id] = cls;

    case (cls)
      CL_NON_IPV4:    frame_verdict[id] = expect_policy[0];
      CL_NON_TCP:     frame_verdict[id] = expect_policy[1];
      CL_FRAGMENT:    frame_verdict[id] = expect_policy[2];
      CL_MALFORMED:   frame_verdict[id] = expect_policy[3];
      CL_SHED:        frame_verdict[id] = expect_policy[4];
      CL_UNAVAILABLE: frame_verdict[id] = expect_policy[5];
      CL_SYN:         frame_verdict[id] = 1'b1;
      CL_BYPASS:      frame_verdict[id] = 1'b1;
      CL_LATE:        frame_verdict[id] = late_pass;
      default:        frame_verdict[id] = frame_engine_pass[id];
    endcase

    if (spec_expect >= 0)
      frame_outcome[id] = spec_expect;
    else if (frame_errors[id] != 0)
      frame_outcome[id] = OUT_DROP;
    else
      frame_outcome[id] = frame_verdict[id] ? OUT_PASS : OUT_DROP;
  endtask

  // receive side: words with the cycle from which each is available
  logic [35:0] word_data  [MAX_WORDS];
  longint      word_ready [MAX_WORDS];
  int          word_frame [MAX_WORDS];
  int          word_index [MAX_WORDS];
  int          words_written = 0;
  int          words_read = 0;
  real         wire_time = 0.0;
  logic        line_rate = 1'b1;
  logic        rx_hold = 1'b0;

  assign rx_word_valid = words_read < words_written && word_ready[words_read] <= cycle && !rx_hold;
  assign rx_word       = words_read < words_written ? word_data[words_read] : '0;

  always @(posedge core_clk) begin
    if (rx_word_valid && rx_word_ready) begin
      if (word_frame[words_read] >= 0) begin
        if (word_index[words_read] == frame_header_word[word_frame[words_read]])
          frame_header_cycle[word_frame[words_read]] = cycle;
        if (rx_word[35:34] == FW_LAST)
          frame_last_cycle[word_frame[words_read]] = cycle;
      end
      words_read <= words_read + 1;
    end
  end

  // expected counter totals
  longint expect_events [16];
  longint seen_events   [16];
  longint seen_bytes;
  longint expect_bytes;

  // drop capture model: sampling counts, slots and the records the lane must send
  logic        capture_model = 1'b0;
  real         status_delay = 0.0;
  logic        tail_fill = 1'b0;
  int          sample_model [10];
  int          model_started = 0;
  int          host_pops = 0;
  int          expected_record [MAX_FRAMES];
  int          expected_reason [MAX_FRAMES];
  int          records_expected = 0;
  int          records_seen = 0;

  assign capture_pops = 5'(host_pops);

  function automatic int drop_reason(input int id);
    if (frame_errors[id] != 0) return 8;
    case (frame_class[id])
      CL_NON_IPV4:    return 2;
      CL_NON_TCP:     return 3;
      CL_FRAGMENT:    return 4;
      CL_MALFORMED:   return 5;
      CL_SHED:        return 6;
      CL_UNAVAILABLE: return 7;
      CL_LATE:        return 9;
      default:        return frame_window_failed[id] ? 0 : 1;
    endcase
  endfunction

  task automatic model_reset();
    for (int r = 0; r < 10; r++) sample_model[r] = 0;
    model_started = 0;
    host_pops = 0;
    records_expected = 0;
    records_seen = 0;
  endtask

  task automatic model_capture(input int id);
    int r, count, rate;
    logic chosen;
    if (frame_outcome[id] != OUT_DROP) return;
    r = drop_reason(id);
    count = sample_model[r];
    rate = capture_rate[2 * r +: 2];
    chosen = rate == 1 || (rate == 2 && count % 16 == 0) || (rate == 3 && count % 256 == 0);
    sample_model[r] = (count + 1) % 256;
    if (!chosen) return;
    if (model_started - host_pops < 16) begin
      expected_record[records_expected] = id;
      expected_reason[records_expected] = r;
      records_expected++;
      model_started++;
    end else begin
      expect_events[14]++;
    end
  endtask

  // record checker: 18 beats, the header beat first
  logic [31:0] beat_word [18];
  int          beats = 0;

  task automatic check_record();
    int id, n;
    logic [31:0] want;
    if (records_seen >= records_expected) begin
      fail($sformatf("unexpected capture record, word 1 %h word 3 %h", beat_word[1], beat_word[3]));
      return;
    end
    id = expected_record[records_seen];
    n = frame_length[id];
    want = {4'(expected_reason[records_seen]), 1'b0, 3'(PORT), 2'b00, frame_errors[id][5:1],
            frame_errors[id] == 0, 5'd0, 11'(n)};
    if (beat_word[1] !== want)
      fail($sformatf("record %0d (frame %0d) word 1 %h, expected %h", records_seen, id, beat_word[1], want));
    for (int w = 2; w < 18; w++) begin
      for (int b = 0; b < 4; b++) begin
        int index;
        index = 4 * (w - 2) + b;
        want[31 - 8 * b -: 8] = index < n ? frame_byte[id][index] : 8'h00;
      end
      if (beat_word[w] !== want)
        fail($sformatf("record %0d (frame %0d) word %0d %h, expected %h", records_seen, id, w, beat_word[w], want));
    end
    records_seen++;
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      beats = 0;
    end else if (capture_valid) begin
      if (capture_first) begin
        if (beats != 0) fail($sformatf("capture record restarted after %0d beats", beats));
        if (capture_data !== 32'd0) fail("capture header beat is not 0");
        beats = 1;
      end else if (beats == 0) begin
        fail("capture beat outside a record");
      end else begin
        beat_word[beats] = capture_data;
        beats++;
        if (beats == 18) begin
          check_record();
          beats = 0;
        end
      end
    end else if (beats != 0) begin
      fail($sformatf("capture record broken after %0d beats", beats));
      beats = 0;
    end
  end

  task automatic check_records(input string name);
    if (beats != 0) fail($sformatf("%s: a capture record is still open", name));
    if (records_seen != records_expected)
      fail($sformatf("%s: %0d capture records seen, %0d expected", name, records_seen, records_expected));
  endtask

  // one dropped frame of the kind given, under a policy that drops every class
  task automatic drop_frame(input int kind);
    int id;
    default_spec();
    case (kind)
      0: spec_ether = 16'h86dd;
      1: spec_proto = 17;
      2: spec_more_fragments = 1'b1;
      3: spec_bad_checksum = 1'b1;
      4: begin spec_engine_pass = 1'b0; spec_window_failed = 1'b1; end
      5: spec_engine_pass = 1'b0;
      6: spec_errors = 6'b000010;
      7: begin spec_errors = 6'b010000; spec_payload = 200; spec_engine_pass = 1'b0; end
      8: begin spec_errors = 6'b000100; spec_cut = 10; end
      9: begin spec_payload = 4; spec_total_adjust = 3; end
      default: spec_ether = 16'h0806;
    endcase
    build_frame(id);
    if (spec_cut == 10) begin
      frame_verdict[id] = expect_policy[3];
      frame_class[id] = CL_MALFORMED;
      frame_wants_request[id] = 1'b0;
    end
    expect_lookup(id);
    send_frame(id);
  endtask

  task automatic pass_frame();
    int id;
    default_spec();
    spec_flags = 8'h02;
    make_frame(id);
  endtask

  // a good frame that cannot start by its start deadline, dropped late whatever its
  // verdict and the late policy
  task automatic expect_late(input int id);
    frame_class[id]   = CL_LATE;
    frame_verdict[id] = 1'b0;
    frame_outcome[id] = OUT_DROP;
  endtask

  task automatic push_word(input logic [35:0] word, input int id, input int index, input real ready_time);
    if (words_written >= MAX_WORDS) $fatal(1, "testbench word table full");
    word_data[words_written]  = word;
    word_frame[words_written] = id;
    word_index[words_written] = index;
    word_ready[words_written] = line_rate ? longint'($ceil(ready_time / CORE_PERIOD)) : 0;
    words_written++;
  endtask

  // Queue a frame's words, at line rate or at once, and count what the lane will see.
  task automatic send_frame(input int id);
    int n, words;
    logic [31:0] status;
    real start;
    n = frame_length[id];
    words = (n + 3) / 4;
    if (line_rate && wire_time < $realtime) wire_time = $realtime;
    start = wire_time;
    for (int w = 0; w < words; w++) begin
      logic [31:0] data;
      int valid;
      valid = n - 4 * w >= 4 ? 4 : n - 4 * w;
      data = tail_fill ? 32'hEEEE_EEEE : '0;
      for (int b = 0; b < valid; b++) data[8*b +: 8] = frame_byte[id][4*w + b];
      push_word({w == words - 1 ? FW_LAST : FW_DATA, w == words - 1 ? 2'(valid - 1) : 2'd0, data},
                id, w, start + 8.0 * (4 * w + valid) + 100.0);
    end
    status = '0;
    status[ST_GOOD] = frame_errors[id] == 0;
    status[5:1] = frame_errors[id][5:1];
    status[ST_LEN_LO +: ST_LEN_W] = 11'(n);
    push_word({FW_STATUS, 2'd0, status}, id, words, start + 8.0 * n + 100.0 + status_delay);
    wire_time = start + 8.0 * (n + 20);

    expect_events[0]++;
    expect_events[1]++;
    expect_bytes += n;
    if (frame_errors[id][1]) expect_events[2]++;
    if (frame_errors[id][2] | frame_errors[id][3] | frame_errors[id][4]) expect_events[3]++;
    if (frame_errors[id][5]) expect_events[4]++;
    if (frame_outcome[id] != OUT_MAYBE) begin
      // a frame with a bad status counts by its error only
      if (frame_errors[id] != 0) ;
      else if (frame_verdict[id]) expect_events[5]++;
      else if (frame_class[id] == CL_LOOKUP) expect_events[6]++;
      else expect_events[7]++;
      if (frame_class[id] == CL_SHED) expect_events[8]++;
      if (frame_class[id] == CL_LATE) expect_events[15]++;
      if (frame_outcome[id] == OUT_PASS) expect_events[10]++;
    end
    if (capture_model) model_capture(id);
  endtask

  task automatic make_frame(output int id);
    build_frame(id);
    send_frame(id);
  endtask

  // Counters seen at the port. Counter 10 is counted on the paired line now, so the
  // lane must never raise it, and its slot holds the frames that leave the lane whole.
  always @(posedge core_clk) begin
    for (int n = 0; n < 16; n++)
      if (port_event[n] && n != 10) seen_events[n]++;
    if (port_event[1]) seen_bytes += rx_bytes;
    if (port_event[10]) fail("counter 10 event from the lane");
  end

  // flow engine model
  logic [7:0]  popped_handle [MAX_FRAMES * 2];
  int          popped_frame  [MAX_FRAMES * 2];
  longint      popped_cycle  [MAX_FRAMES * 2];
  int          pop_count = 0;
  int          lookup_order [MAX_FRAMES];
  int          lookups_expected = 0;
  logic        engine_hold = 1'b0;
  int          engine_delay = 20;
  int          engine_mode = 0;      // 0 after engine_delay, 1 held for release_reverse, 2 never

  localparam int SCHEDULE = 4096;
  longint      verdict_time   [SCHEDULE];
  logic [7:0]  verdict_code   [SCHEDULE];
  logic        verdict_result [SCHEDULE];
  logic [2:0]  verdict_target [SCHEDULE];
  int          verdict_frame  [SCHEDULE];
  logic        verdict_used   [SCHEDULE];
  int          scheduled = 0;
  logic        noise = 1'b1;

  assign req_ready = !engine_hold;

  task automatic schedule_verdict(input longint at, input logic [2:0] target, input logic [7:0] code,
                                  input logic result, input int id);
    if (scheduled >= SCHEDULE) $fatal(1, "testbench verdict schedule full");
    verdict_time[scheduled]   = at;
    verdict_target[scheduled] = target;
    verdict_code[scheduled]   = code;
    verdict_result[scheduled] = result;
    verdict_frame[scheduled]  = id;
    verdict_used[scheduled]   = 1'b0;
    scheduled++;
  endtask

  always @(posedge core_clk) begin
    if (req_valid && req_ready && !core_rst) begin
      int id;
      logic [REQ_W-1:0] expected;
      if (pop_count >= lookups_expected) begin
        fail($sformatf("unexpected request, handle %02h", req_data[RQ_HANDLE +: 8]));
        id = -1;
      end else begin
        id = lookup_order[pop_count];
        expected = frame_request[id];
        expected[RQ_HANDLE +: 8] = req_data[RQ_HANDLE +: 8];
        expected[RQ_TIME +: TIME_W] = alloc_time[req_data[RQ_HANDLE +: 6]];
        if (req_data !== expected)
          fail($sformatf("request of frame %0d: got %h want %h", id, req_data, expected));
        if (req_data[RQ_HANDLE + 6 +: 2] !== port_epoch)
          fail($sformatf("request of frame %0d carries epoch %0d, port epoch %0d", id,
                         req_data[RQ_HANDLE + 6 +: 2], port_epoch));
        frame_request_cycle[id] = cycle;
      end
      popped_handle[pop_count] = req_data[RQ_HANDLE +: 8];
      popped_frame[pop_count]  = id;
      popped_cycle[pop_count]  = cycle;
      if (engine_mode == 0 && id >= 0)
        schedule_verdict(cycle + engine_delay, 3'(PORT), req_data[RQ_HANDLE +: 8], frame_engine_pass[id], id);
      pop_count++;
    end
  end

  task automatic expect_lookup(input int id);
    if (frame_wants_request[id]) begin
      lookup_order[lookups_expected] = id;
      lookups_expected++;
    end
  endtask

  // release held lookups, newest first, one verdict per cycle from now
  task automatic release_reverse(input int first_pop, input int last_pop);
    int slot;
    slot = 1;
    for (int p = last_pop; p >= first_pop; p--) begin
      if (popped_frame[p] >= 0)
        schedule_verdict(cycle + slot, 3'(PORT), popped_handle[p], frame_engine_pass[popped_frame[p]],
                         popped_frame[p]);
      slot++;
    end
  endtask

  // verdict bus driver: due verdicts first, otherwise noise for another port
  always @(posedge core_clk) begin
    int pick;
    pick = -1;
    for (int i = 0; i < scheduled; i++)
      if (!verdict_used[i] && verdict_time[i] <= cycle && pick < 0) pick = i;
    verdict_valid  <= 1'b0;
    verdict_port   <= 3'(next_random());
    verdict_handle <= 8'(next_random());
    verdict_pass   <= 1'b1;
    verdict_window <= 1'(next_random());
    if (pick >= 0) begin
      verdict_used[pick] = 1'b1;
      verdict_valid  <= 1'b1;
      verdict_port   <= verdict_target[pick];
      verdict_handle <= verdict_code[pick];
      verdict_pass   <= verdict_result[pick];
      verdict_window <= !verdict_result[pick] && verdict_frame[pick] >= 0 && frame_window_failed[verdict_frame[pick]];
      if (verdict_frame[pick] >= 0) frame_verdict_cycle[verdict_frame[pick]] = cycle + 1;
    end else if (noise && next_random() % 4 == 0) begin
      verdict_valid <= 1'b1;
      verdict_port  <= 3'((PORT + 1 + next_random() % 7) % 8);
    end
  end

  // transmit FIFO model: drains tx_rate words in 12 cycles, 5 for the line rate, or one
  // word per cycle while frames come in back to back; its free count is one cycle old
  int   tx_fill = 0;
  int   drain_phase = 0;
  int   tx_rate = 5;
  logic tx_stall = 1'b0;
  logic tx_drain = 1'b1;

  // Every frame starts by its start deadline, and with at most TX_AHEAD words ahead of
  // its first word in the TX FIFO.
  logic tx_in_frame = 1'b0;
  int   oldest_start = 0;
  int   most_ahead = 0;

  always @(posedge core_clk) begin
    int fill;
    fill = tx_fill;
    if (core_rst) begin
      tx_in_frame = 1'b0;
    end else if (tx_word_valid) begin
      if (!tx_in_frame) begin
        if (fill > TX_AHEAD) fail($sformatf("a frame starts with %0d words ahead of it", fill));
        if (fill > most_ahead) most_ahead = fill;
      end
      tx_in_frame = tx_word[35:34] == FW_DATA || tx_word[35:34] == FW_LAST;
    end
    if (tx_word_valid && !core_rst) fill++;
    drain_phase = (drain_phase + 5) % 12;
    if (tx_drain && fill > 0 && (!line_rate || drain_phase < tx_rate)) fill--;
    if (fill > TX_DEPTH) fail($sformatf("TX FIFO overflow, %0d words", fill));
    tx_fill = fill;
    tx_free <= tx_stall ? 11'd0 : 11'(TX_DEPTH - fill);
  end

  always @(posedge core_clk) begin
    if (!core_rst && dut.buffer.start) begin
      longint age;
      age = cycle - alloc_cycle[dut.buffer.head[5:0]];
      if (age > START_DEADLINE) fail($sformatf("a frame starts at age %0d", age));
      if (age > oldest_start) oldest_start = int'(age);
    end
  end

  // words sent after the stall reached the lane and its own pipeline emptied
  int stall_age = 0;
  int stall_words = 0;

  always @(posedge core_clk) begin
    stall_age <= tx_stall ? stall_age + 1 : 0;
    if (stall_age > 8 && tx_word_valid) stall_words <= stall_words + 1;
  end

  // transmit scoreboard
  logic [7:0] out_byte [MAX_BYTES + 8];
  int         out_length = 0;
  logic       out_status_due = 1'b0;
  int         expect_pointer = 0;
  longint     out_first_cycle = 0;
  int         frames_out = 0;
  int         aborts_out = 0;

  task automatic finish_output(input logic aborted);
    int id, n;
    logic ok;
    if (out_length < 12) begin
      fail($sformatf("frame out with only %0d bytes", out_length));
    end else begin
      id = {out_byte[4], out_byte[5]};
      if (id >= frame_count || id < expect_pointer) begin
        fail($sformatf("frame out with unknown or repeated number %0d", id));
      end else begin
        for (int k = expect_pointer; k < id; k++)
          if (frame_outcome[k] == OUT_PASS || frame_outcome[k] == OUT_ABORT)
            fail($sformatf("frame %0d missing (expected %0s)", k,
                           frame_outcome[k] == OUT_PASS ? "pass" : "abort"));
        if (aborted && frame_outcome[id] != OUT_ABORT && frame_outcome[id] != OUT_MAYBE)
          fail($sformatf("frame %0d aborted, expected outcome %0d", id, frame_outcome[id]));
        if (!aborted && frame_outcome[id] != OUT_PASS && frame_outcome[id] != OUT_MAYBE)
          fail($sformatf("frame %0d released, expected outcome %0d", id, frame_outcome[id]));
        n = aborted ? out_length : frame_length[id];
        ok = aborted ? out_length <= frame_length[id] : out_length == frame_length[id];
        for (int b = 0; b < n && ok; b++)
          if (out_byte[b] !== frame_byte[id][b]) ok = 1'b0;
        if (!ok) fail($sformatf("frame %0d content differs (%0d bytes out, %0d in)", id, out_length,
                                frame_length[id]));
        frame_out_cycle[id] = out_first_cycle;
        expect_pointer = id + 1;
      end
    end
    out_length = 0;
    if (aborted) aborts_out++;
    else begin
      frames_out++;
      seen_events[10]++;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      out_length = 0;
      out_status_due = 1'b0;
    end else if (tx_word_valid) begin
      if (out_length == 0 && !out_status_due) out_first_cycle = cycle;
      case (tx_word[35:34])
        FW_DATA, FW_LAST: begin
          if (out_status_due) fail("data word after the last data word");
          for (int b = 0; b < (tx_word[35:34] == FW_LAST ? tx_word[33:32] + 1 : 4); b++) begin
            if (out_length < MAX_BYTES + 8) out_byte[out_length] = tx_word[8*b +: 8];
            out_length++;
          end
          if (tx_word[35:34] == FW_LAST) out_status_due = 1'b1;
        end
        FW_STATUS: begin
          if (!out_status_due) fail("status word without a last data word");
          else if (!tx_word[ST_GOOD]) fail("status word out that is not good");
          out_status_due = 1'b0;
          finish_output(1'b0);
        end
        default: begin
          out_status_due = 1'b0;
          finish_output(1'b1);
        end
      endcase
    end
  end

  // waits and phase bookkeeping
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int limit);
    int idle;
    idle = 0;
    for (int c = 0; c < limit && idle < 200; c++) begin
      @(posedge core_clk);
      if (words_read == words_written && !tx_word_valid && !req_valid) idle++;
      else idle = 0;
    end
    if (idle < 200) fail("lane did not go quiet");
  endtask

  task automatic drain_input(input int extra);
    while (words_read != words_written) @(posedge core_clk);
    wait_cycles(extra);
  endtask

  task automatic start_phase(input string name);
    $display("phase: %s (cycle %0d)", name, cycle);
    for (int n = 0; n < 16; n++) begin
      expect_events[n] = 0;
      seen_events[n] = 0;
    end
    expect_bytes = 0;
    seen_bytes = 0;
  endtask

  // Compare counters, each listed bit exactly, then check no frame is still owed.
  task automatic check_phase(input string name, input logic [15:0] exact);
    for (int n = 0; n < 16; n++)
      if (exact[n] && seen_events[n] != expect_events[n])
        fail($sformatf("%s: counter %0d is %0d, expected %0d", name, n, seen_events[n], expect_events[n]));
    if (exact[1] && seen_bytes != expect_bytes)
      fail($sformatf("%s: rx bytes %0d, expected %0d", name, seen_bytes, expect_bytes));
    for (int k = expect_pointer; k < frame_count; k++)
      if (frame_outcome[k] == OUT_PASS || frame_outcome[k] == OUT_ABORT)
        fail($sformatf("%s: frame %0d never came out", name, k));
    expect_pointer = frame_count;
  endtask

  task automatic set_config(input logic [5:0] new_policy, input logic new_filter, input logic new_table);
    @(posedge core_clk);
    policy        <= new_policy;
    filter_en     <= new_filter;
    table_ready   <= new_table;
    expect_policy = new_policy;
    expect_filter = new_filter;
    expect_table  = new_table;
    @(posedge core_clk);
  endtask

  localparam logic [15:0] ALL_COUNTERS = 16'b1010_1111_1111_1111;
  localparam logic [15:0] CAPTURE_COUNTERS = 16'b1110_1111_1111_1111;

  // one frame of every class, with options on both headers
  task automatic mixed_frames(input int rounds);
    int id;
    for (int r = 0; r < rounds; r++) begin
      for (int kind = 0; kind < 18; kind++) begin
        default_spec();
        spec_payload = next_random() % 40;
        case (kind)
          0: spec_ether = 16'h86dd;
          1: spec_ether = 16'h8100;
          2: spec_version = 6;
          3: spec_ihl = 4;
          4: spec_bad_checksum = 1'b1;
          5: spec_total_adjust = -(spec_payload + 30);
          6: spec_more_fragments = 1'b1;
          7: spec_fragment_offset = 1 + next_random() % 8000;
          8: spec_proto = 17;
          9: spec_doff = 4;
          10: spec_total_adjust = -(spec_payload + 4);
          11: spec_flags = 8'h02;
          12: spec_flags = 8'h12;
          13: begin spec_ihl = 5 + next_random() % 11; spec_doff = 5 + next_random() % 11; end
          14: begin
            spec_payload = next_random() % 6;
            spec_total_adjust = 1 + next_random() % 8;
          end
          15: begin spec_engine_pass = 1'b0; spec_flags = 8'h18; end
          16: begin
            spec_destination_ip[15:0] = 16'hffff;
            spec_bad_checksum = r % 2;
          end
          default: begin
            spec_source_ip = spec_destination_ip;
            if (r % 2) spec_source_port = spec_destination_port;
            spec_ihl = 6;
            spec_doff = 8;
          end
        endcase
        build_frame(id);
        expect_lookup(id);
        send_frame(id);
      end
    end
  endtask

  int first_id, id, held_first;
  longint stamp;
  int verdict_latency_min, verdict_latency_max, request_latency_min, request_latency_max;
  int request_before_last_min, request_before_last_max;

  initial begin
    core_rst      = 1'b1;
    quarantine    = 1'b0;
    verdict_valid = 1'b0;
    tx_free       = '0;
    expect_policy = 6'h23;
    expect_filter = 1'b1;
    expect_table  = 1'b1;
    policy        = 6'h23;
    filter_en     = 1'b1;
    table_ready   = 1'b1;
    wait_cycles(6);
    @(negedge core_clk);
    core_rst = 1'b0;
    wait_cycles(4);

    // every class under the default policy, at line rate
    start_phase("classes, default policy");
    mixed_frames(4);
    wait_quiet(40000);
    check_phase("classes, default policy", ALL_COUNTERS);

    // the same under the opposite policy, back to back
    start_phase("classes, inverted policy, no gaps");
    set_config(6'h1c, 1'b1, 1'b1);
    line_rate = 1'b0;
    mixed_frames(4);
    wait_quiet(40000);
    check_phase("classes, inverted policy", ALL_COUNTERS);
    line_rate = 1'b1;

    // filtering off: every good frame passes and nothing is looked up
    start_phase("filter off");
    set_config(6'h00, 1'b0, 1'b1);
    mixed_frames(2);
    wait_quiet(40000);
    check_phase("filter off", ALL_COUNTERS);
    set_config(6'h23, 1'b1, 1'b1);

    // table not ready: would-be lookups get the table-unavailable policy
    start_phase("table unavailable");
    set_config(6'h23, 1'b1, 1'b0);
    mixed_frames(1);
    drain_input(20);
    set_config(6'h03, 1'b1, 1'b0);
    mixed_frames(1);
    wait_quiet(40000);
    check_phase("table unavailable", ALL_COUNTERS);
    set_config(6'h23, 1'b1, 1'b1);

    // runts, FCS and length errors; short frames are dropped before they start
    start_phase("status errors");
    for (int k = 0; k < 24; k++) begin
      default_spec();
      spec_flags = k % 2 ? 8'h02 : 8'h10;
      case (k % 6)
        0: spec_errors = 6'b000010;
        1: begin spec_errors = 6'b000100; spec_cut = 40 + k; end
        2: spec_errors = 6'b010000;
        3: begin spec_errors = 6'b001000; spec_payload = 1400; end
        4: spec_errors = 6'b100000;
        default: begin spec_errors = 6'b000100; spec_cut = 10; end
      endcase
      build_frame(id);
      if (spec_cut == 10) begin
        frame_verdict[id] = expect_policy[3];
        frame_class[id] = CL_MALFORMED;
        frame_wants_request[id] = 1'b0;
      end
      if (k % 6 == 3 && frame_verdict[id]) frame_outcome[id] = OUT_ABORT;
      expect_lookup(id);
      send_frame(id);
    end
    wait_quiet(40000);
    check_phase("status errors", ALL_COUNTERS);

    // minimum-size frames with an early pass verdict wait for their status word, also
    // when it comes late
    for (int k = 0; k < 8; k++) begin
      default_spec();
      spec_ether = k % 2 ? 16'h0806 : 16'h0800;
      spec_flags = 8'h02;
      spec_errors = k % 4 < 2 ? 6'b000010 : 6'b010000;
      status_delay = k < 4 ? 0.0 : 200.0;
      build_frame(id);
      if (frame_length[id] != 64) fail("testbench: frame is not 64 bytes");
      send_frame(id);
    end
    status_delay = 0.0;
    wait_quiet(40000);
    check_phase("status errors, 64-byte frames", ALL_COUNTERS);

    // bad FCS found after cut-through started: the frame is ended by an abort word
    start_phase("FCS error after cut-through");
    for (int k = 0; k < 6; k++) begin
      default_spec();
      spec_ether = k % 2 ? 16'h0806 : 16'h0800;
      spec_flags = 8'h02;
      spec_payload = 300 + 100 * k;
      spec_errors = 6'b000010;
      spec_expect = OUT_ABORT;
      make_frame(id);
      default_spec();
      spec_payload = 200;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    // IPv4 total length beyond the frame, found at its end after cut-through started
    for (int k = 0; k < 3; k++) begin
      default_spec();
      spec_flags = 8'h02;
      spec_payload = 200 + 300 * k;
      spec_total_adjust = 1 + k;
      spec_expect = OUT_ABORT;
      make_frame(id);
    end
    wait_quiet(40000);
    check_phase("FCS error after cut-through", ALL_COUNTERS);

    // verdicts out of order, with a wait that lets frames queue up, as long as the
    // oldest frame's deadline allows
    start_phase("verdicts out of order");
    @(negedge core_clk);
    engine_mode = 1;
    held_first = pop_count;
    line_rate = 1'b0;
    for (int k = 0; k < 6; k++) begin
      default_spec();
      spec_engine_pass = (k % 3) != 0;
      spec_payload = (k % 3) * 8;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    drain_input(20);
    if (pop_count - held_first != 6) fail($sformatf("%0d of 6 requests seen", pop_count - held_first));
    release_reverse(held_first, pop_count - 1);
    @(negedge core_clk);
    engine_mode = 0;
    line_rate = 1'b1;
    wait_quiet(40000);
    check_phase("verdicts out of order", ALL_COUNTERS);

    // stale epochs, duplicates and verdicts for free descriptors are discarded and counted
    start_phase("stale verdicts");
    @(negedge core_clk);
    engine_mode = 1;
    held_first = pop_count;
    line_rate = 1'b0;
    for (int k = 0; k < 4; k++) begin
      default_spec();
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    drain_input(20);
    line_rate = 1'b1;
    // The second duplicate comes a few cycles after the first, while its frame is still
    // stored, so its slot's token and not the repeat check refuses it.
    for (int p = held_first; p < pop_count; p++) begin
      schedule_verdict(cycle + 2 + 3 * (p - held_first), 3'(PORT),
                       {popped_handle[p][7:6] + 2'd1, popped_handle[p][5:0]}, 1'b0, -1);
      schedule_verdict(cycle + 40 + 3 * (p - held_first), 3'(PORT), popped_handle[p], 1'b1, popped_frame[p]);
      schedule_verdict(cycle + 41 + 3 * (p - held_first), 3'(PORT), popped_handle[p], 1'b0, -1);
      schedule_verdict(cycle + 60 + 3 * (p - held_first), 3'(PORT), popped_handle[p], 1'b0, -1);
    end
    schedule_verdict(cycle + 100, 3'(PORT), {port_epoch, popped_handle[held_first][5:0] + 6'd20}, 1'b1, -1);
    expect_events[13] += 4 * 3 + 1;
    @(negedge core_clk);
    engine_mode = 0;
    wait_quiet(40000);
    check_phase("stale verdicts", ALL_COUNTERS);

    // request queue full: lookups beyond four are shed under the shed policy, and the
    // four queued ones pass their deadline while the engine is held, so their frames
    // are resolved late and their verdicts refused
    start_phase("queue full");
    @(negedge core_clk);
    engine_hold = 1'b1;
    expect_events[13] += 4;
    for (int k = 0; k < 7; k++) begin
      default_spec();
      spec_class = k >= 4 ? CL_SHED : CL_LATE;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    drain_input(20);
    set_config(6'h33, 1'b1, 1'b1);
    for (int k = 0; k < 3; k++) begin
      default_spec();
      spec_class = CL_SHED;
      make_frame(id);
    end
    drain_input(100);
    @(negedge core_clk);
    engine_hold = 1'b0;
    wait_quiet(40000);
    check_phase("queue full", ALL_COUNTERS);
    set_config(6'h23, 1'b1, 1'b1);

    // line rate of 64-byte lookups, verdicts 150 cycles late, TX draining at line rate
    start_phase("line rate, 64-byte frames");
    engine_delay = 150;
    first_id = frame_count;
    for (int k = 0; k < 400; k++) begin
      default_spec();
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    wait_quiet(80000);
    check_phase("line rate", ALL_COUNTERS);
    engine_delay = 20;
    verdict_latency_min = 1 << 30;
    verdict_latency_max = 0;
    request_latency_min = 1 << 30;
    request_latency_max = 0;
    request_before_last_min = 1 << 30;
    request_before_last_max = -(1 << 30);
    for (int k = first_id; k < frame_count; k++) begin
      int latency;
      latency = int'(frame_out_cycle[k] - frame_verdict_cycle[k]);
      if (latency < verdict_latency_min) verdict_latency_min = latency;
      if (latency > verdict_latency_max) verdict_latency_max = latency;
      latency = int'(frame_request_cycle[k] - frame_header_cycle[k]);
      if (latency < request_latency_min) request_latency_min = latency;
      if (latency > request_latency_max) request_latency_max = latency;
      latency = int'(frame_last_cycle[k] - frame_request_cycle[k]);
      if (latency < request_before_last_min) request_before_last_min = latency;
      if (latency > request_before_last_max) request_before_last_max = latency;
    end
    $display("latency: TCP header word in to request out %0d..%0d cycles", request_latency_min, request_latency_max);
    $display("latency: request out ahead of last data word in %0d..%0d cycles",
             request_before_last_min, request_before_last_max);
    $display("latency: verdict in to first word out %0d..%0d cycles", verdict_latency_min, verdict_latency_max);
    if (verdict_latency_max > 6) fail("verdict to first word out above 6 cycles");

    // back to back at one word per cycle, verdicts fast: the hold buffer releases a
    // frame in four cycles more than it takes to arrive, so the end of the burst is
    // past its start deadline and dropped late, in order, and nothing is refused
    start_phase("one word per cycle");
    line_rate = 1'b0;
    tx_drain = 1'b1;
    for (int k = 0; k < 80; k++) begin
      default_spec();
      spec_flags = k % 3 == 0 ? 8'h02 : 8'h10;
      spec_expect = OUT_MAYBE;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    wait_quiet(80000);
    check_phase("one word per cycle", 16'h731f);
    if (seen_events[9] != 0) fail("hold-buffer overflow at one word per cycle");
    if (seen_events[5] + seen_events[7] != 80 || seen_events[7] != seen_events[15]
        || seen_events[10] != seen_events[5] || seen_events[6] != 0)
      fail($sformatf("one word per cycle: passed %0d, late %0d (dropped %0d, %0d by lookup), sent %0d of 80",
                     seen_events[5], seen_events[15], seen_events[7], seen_events[6], seen_events[10]));
    line_rate = 1'b1;

    // Frames whose data ends with the word of an event, so that their end event is
    // decided in the cycle in which the event's class reaches the hold buffer: the
    // Ethernet type in word 3, a 48-byte IPv4 header and a TCP window in the last word.
    start_phase("frames ending at a header");
    for (int k = 0; k < 64; k++) begin
      if (k % 16 == 0) begin
        drain_input(20);
        set_config(k < 32 ? 6'h23 : 6'h1c, 1'b1, 1'b1);
        line_rate = k % 32 >= 16;
      end
      default_spec();
      case (k % 8)
        0: begin spec_ether = 16'h86dd; spec_cut = 16; end
        1: begin spec_version = 6; spec_cut = 16; end
        2: begin spec_ihl = 12; spec_proto = 17; spec_cut = 64; end
        3: begin spec_ihl = 12; spec_more_fragments = 1'b1; spec_cut = 64; end
        4: begin spec_ihl = 12; spec_bad_checksum = 1'b1; spec_cut = 64; end
        5: begin spec_ihl = 12; spec_cut = 64; end
        6: begin spec_ihl = 9; spec_cut = 68; end
        default: begin spec_ihl = 9; spec_flags = 8'h02; spec_cut = 68; end
      endcase
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    wait_quiet(40000);
    check_phase("frames ending at a header", ALL_COUNTERS);
    set_config(6'h23, 1'b1, 1'b1);
    line_rate = 1'b1;

    // transmit stalled in the middle of a long frame: the frames behind it fill the
    // buffer and later ones are refused and counted; when the stall ends, the frames
    // that waited are long past their start deadline and are dropped late, and the
    // frames that come after them leave
    start_phase("hold buffer overflow");
    default_spec();
    spec_flags = 8'h02;
    spec_payload = 1400;
    make_frame(id);
    wait (out_length > 200);
    @(negedge core_clk);
    tx_stall = 1'b1;
    line_rate = 1'b0;
    for (int k = 0; k < 90; k++) begin
      default_spec();
      spec_flags = 8'h02;
      spec_payload = (k % 4) * 300;
      spec_expect = OUT_MAYBE;
      make_frame(id);
    end
    wait_cycles(6000);
    if (stall_words != 0) fail($sformatf("%0d words sent while TX was stalled", stall_words));
    @(negedge core_clk);
    tx_stall = 1'b0;
    line_rate = 1'b1;
    wait_quiet(80000);
    if (seen_events[9] == 0) fail("no hold-buffer overflow counted");
    if (seen_events[15] == 0) fail("no frame dropped late after the stall");
    if (seen_events[5] + seen_events[9] + seen_events[15] != 91 || seen_events[7] != seen_events[15]
        || seen_events[10] != seen_events[5])
      fail($sformatf("passed %0d, sent %0d, overflow %0d, late %0d (dropped %0d) of 91",
                     seen_events[5], seen_events[10], seen_events[9], seen_events[15], seen_events[7]));
    check_phase("hold buffer overflow", 16'h001f);

    // the same with every other frame bad: a bad frame counts by its error only,
    // whether the full buffer refused it or not
    start_phase("hold buffer overflow, bad frames");
    default_spec();
    spec_flags = 8'h02;
    spec_payload = 1400;
    make_frame(id);
    wait (out_length > 200);
    @(negedge core_clk);
    tx_stall = 1'b1;
    line_rate = 1'b0;
    for (int k = 0; k < 90; k++) begin
      default_spec();
      spec_flags = 8'h02;
      spec_payload = (k % 4) * 300;
      if (k % 2 == 1) spec_errors = 6'b000010;
      spec_expect = OUT_MAYBE;
      make_frame(id);
    end
    wait_cycles(6000);
    @(negedge core_clk);
    tx_stall = 1'b0;
    line_rate = 1'b1;
    wait_quiet(80000);
    if (seen_events[9] == 0) fail("bad frames: no hold-buffer overflow counted");
    if (seen_events[5] + seen_events[9] + seen_events[15] != 46 || seen_events[7] != seen_events[15]
        || seen_events[10] != seen_events[5])
      fail($sformatf("bad frames: passed %0d, sent %0d, overflow %0d, late %0d (dropped %0d) of 46 good frames",
                     seen_events[5], seen_events[10], seen_events[9], seen_events[15], seen_events[7]));
    if (seen_events[6] != 0)
      fail($sformatf("bad frames: %0d frames counted as dropped by the lookup", seen_events[6]));
    check_phase("hold buffer overflow, bad frames", 16'h001f);

    // quarantine in mid-frame, while a frame cuts through
    start_phase("quarantine");
    engine_delay = 20;
    default_spec();
    spec_payload = 1400;
    spec_flags = 8'h02;
    spec_expect = OUT_ABORT;
    build_frame(id);
    send_frame(id);
    expect_events[0]--;
    expect_events[1]--;
    expect_bytes -= frame_length[id];
    expect_events[5]--;
    stamp = cycle;
    wait (frame_out_cycle[id] > stamp || out_length > 100);
    wait_cycles(20);
    stamp = port_epoch;
    @(negedge core_clk);
    quarantine = 1'b1;
    wait_cycles(3);
    // the receive reset closes the frame; the lane must discard the rest
    @(negedge core_clk);
    words_read = words_written;
    wire_time = $realtime;
    default_spec();
    make_frame(id);
    expect_events[0]--;
    expect_events[1]--;
    expect_bytes -= frame_length[id];
    expect_events[5]--;
    expect_events[10]--;
    frame_outcome[id] = OUT_DROP;
    wait_cycles(400);
    if (port_epoch != 2'(stamp + 1)) fail("quarantine did not advance the epoch");
    @(negedge core_clk);
    quarantine = 1'b0;
    wait_cycles(2);
    default_spec();
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    wait_quiet(40000);
    check_phase("quarantine", ALL_COUNTERS);

    // lookups in flight when the table resets get the table-unavailable policy
    start_phase("table reset");
    @(negedge core_clk);
    engine_mode = 2;
    line_rate = 1'b0;
    for (int k = 0; k < 6; k++) begin
      default_spec();
      spec_engine_pass = 1'b0;
      build_frame(id);
      expect_lookup(id);
      frame_verdict[id] = 1'b1;
      frame_class[id] = CL_UNAVAILABLE;
      frame_outcome[id] = OUT_PASS;
      send_frame(id);
    end
    drain_input(20);
    stamp = port_epoch;
    held_first = pop_count;
    set_config(6'h23, 1'b1, 1'b0);
    wait_cycles(50);
    if (port_epoch != 2'(stamp + 1)) fail("table reset did not advance the epoch");
    @(negedge core_clk);
    engine_mode = 0;
    wait_quiet(40000);
    line_rate = 1'b1;
    set_config(6'h23, 1'b1, 1'b1);
    check_phase("table reset", ALL_COUNTERS);

    // a verdict that never comes: the frame is resolved late at its deadline, dropped or
    // passed by the late policy, and counted in 15
    start_phase("late frames");
    @(negedge core_clk);
    engine_mode = 2;
    default_spec();
    spec_class = CL_LATE;
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    wait_cycles(400);
    late_pass = 1'b1;
    default_spec();
    spec_class = CL_LATE;
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    wait_cycles(400);
    @(negedge core_clk);
    engine_mode = 0;
    late_pass = 1'b0;
    default_spec();
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    wait_quiet(40000);
    check_phase("late frames", ALL_COUNTERS);

    // The deadline's edge: a verdict accepted at age VERDICT_DEADLINE passes its frame,
    // one accepted a cycle later is refused and its frame resolved late. A verdict
    // scheduled for cycle c is on the bus in c + 1 and accepted in c + 3.
    start_phase("deadline edge");
    @(negedge core_clk);
    engine_mode = 1;
    held_first = pop_count;
    for (int k = 0; k < 2; k++) begin
      default_spec();
      spec_class = k == 0 ? -1 : CL_LATE;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    wait (pop_count == held_first + 2);
    for (int p = held_first; p < held_first + 2; p++)
      schedule_verdict(alloc_cycle[popped_handle[p][5:0]] + VERDICT_DEADLINE - 3 + (p - held_first), 3'(PORT),
                       popped_handle[p], 1'b1, popped_frame[p]);
    expect_events[13] += 1;
    @(negedge core_clk);
    engine_mode = 0;
    wait_quiet(40000);
    check_phase("deadline edge", ALL_COUNTERS);

    // The start deadline's edge: the TX FIFO is shown full until a chosen cycle. The
    // first frame gets room so that it starts at age START_DEADLINE, the second a cycle
    // later, so it is dropped late although its verdict was a pass. The room reaches a
    // start four cycles after the free count changes.
    start_phase("start deadline edge");
    for (int k = 0; k < 2; k++) begin
      @(negedge core_clk);
      tx_stall = 1'b1;
      held_first = pop_count;
      default_spec();
      build_frame(id);
      if (k == 1) expect_late(id);
      expect_lookup(id);
      send_frame(id);
      wait (pop_count == held_first + 1);
      stamp = alloc_cycle[popped_handle[held_first][5:0]] + START_DEADLINE - 4 + k;
      wait (cycle == stamp);
      @(negedge core_clk);
      tx_stall = 1'b0;
      wait_quiet(40000);
    end
    check_phase("start deadline edge", ALL_COUNTERS);

    // A paired port that takes words slower than they come: lookups at line rate, every
    // fifth frame 600 bytes and cut through, against a TX FIFO drained at a word every
    // four cycles. Every frame that leaves starts by its deadline with at most TX_AHEAD
    // words ahead of it (checked at every start), the excess is dropped late and
    // counted, and nothing is refused.
    start_phase("slow transmit side");
    tx_rate = 3;
    first_id = frame_count;
    for (int k = 0; k < 120; k++) begin
      default_spec();
      if (k % 5 == 4) spec_payload = 540;
      spec_expect = OUT_MAYBE;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    wait_quiet(80000);
    tx_rate = 5;
    check_phase("slow transmit side", 16'h731f);
    if (seen_events[7] == 0 || seen_events[5] == 0)
      fail($sformatf("slow transmit side: %0d passed, %0d dropped", seen_events[5], seen_events[7]));
    if (seen_events[5] + seen_events[7] != 120 || seen_events[7] != seen_events[15]
        || seen_events[10] != seen_events[5] || seen_events[6] != 0)
      fail($sformatf("slow transmit side: passed %0d, late %0d (dropped %0d, %0d by lookup), sent %0d of 120",
                     seen_events[5], seen_events[15], seen_events[7], seen_events[6], seen_events[10]));
    $display("slow transmit side: %0d of 120 frames passed, %0d dropped late", seen_events[5], seen_events[15]);

    // Ages past the count's wrap: a long frame stalls in the middle of leaving while
    // five frames queue behind it, until all five are between 725 and 1236 cycles old,
    // where their one-bit age tests read young again. Their expired marks drop them.
    start_phase("ages past the wrap");
    default_spec();
    spec_flags = 8'h02;
    spec_payload = 1400;
    make_frame(id);
    wait (out_length > 200);
    @(negedge core_clk);
    tx_stall = 1'b1;
    held_first = pop_count;
    for (int k = 0; k < 5; k++) begin
      default_spec();
      build_frame(id);
      expect_late(id);
      expect_lookup(id);
      send_frame(id);
    end
    wait (pop_count == held_first + 5);
    stamp = alloc_cycle[popped_handle[held_first + 4][5:0]] + 760;
    wait (cycle == stamp);
    if (cycle - alloc_cycle[popped_handle[held_first][5:0]] > 1200)
      fail("ages past the wrap: the first frame is too old for the test");
    @(negedge core_clk);
    tx_stall = 1'b0;
    wait_quiet(40000);
    check_phase("ages past the wrap", ALL_COUNTERS);

    // core reset in mid-frame, then a frame offered in the first cycle after release
    start_phase("core reset");
    @(negedge core_clk);
    engine_mode = 1;
    default_spec();
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    wait_cycles(100);
    held_first = pop_count;
    default_spec();
    spec_payload = 600;
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    wait (words_read > words_written - 100);
    stamp = port_epoch;
    #(CORE_PERIOD * 0.3);
    core_rst = 1'b1;
    wait_cycles(2);
    if (rx_word_ready || req_valid || tx_word_valid) fail("lane takes or offers a transfer in reset");
    @(negedge core_clk);
    words_read = words_written;
    wait_cycles(3);
    default_spec();
    line_rate = 1'b0;
    build_frame(id);
    expect_lookup(id);
    send_frame(id);
    @(negedge core_clk);
    engine_mode = 0;
    // a verdict from before the reset, on the bus in the first cycle after the release
    schedule_verdict(cycle, 3'(PORT), popped_handle[held_first - 1], 1'b1, -1);
    @(negedge core_clk);
    core_rst = 1'b0;
    @(posedge core_clk);
    if (!(rx_word_valid && rx_word_ready)) fail("first word after the reset not taken");
    expect_pointer = id;
    for (int n = 0; n < 16; n++) begin
      seen_events[n] = 0;
      expect_events[n] = 0;
    end
    seen_bytes = 0;
    expect_bytes = 0;
    expect_events[0] = 1;
    expect_events[1] = 1;
    expect_events[5] = 1;
    expect_events[10] = 1;
    expect_bytes = frame_length[id];
    wait_cycles(5);
    if (port_epoch != 2'(stamp + 1)) fail("core reset did not advance the epoch");
    release_reverse(held_first - 1, held_first - 1);
    expect_events[13] = 2;
    line_rate = 1'b1;
    wait_quiet(40000);
    check_phase("core reset", ALL_COUNTERS);

    // Drop capture. The core reset above cleared the sampling counts, and only a
    // passing frame has come since.
    start_phase("drop capture, every drop");
    model_reset();
    capture_model = 1'b1;
    tail_fill = 1'b1;
    set_config(6'h00, 1'b1, 1'b1);
    capture_rate = 20'h15555;
    wait_cycles(4);
    for (int k = 0; k < 24; k++) begin
      drop_frame(k % 8);
      pass_frame();
    end
    wait_quiet(80000);
    check_records("every drop");
    if (records_seen != 16) fail($sformatf("every drop: %0d records, expected the 16 slots", records_seen));
    check_phase("drop capture, every drop", CAPTURE_COUNTERS);
    if (seen_events[14] != 8) fail($sformatf("every drop: %0d lost drops counted, expected 8", seen_events[14]));

    // pops free the slots; runts, late length failures, shed lookups and lookups
    // while the table is down
    start_phase("drop capture, after pops");
    host_pops = records_seen;
    wait_cycles(10);
    for (int k = 0; k < 10; k++) drop_frame(k);
    wait_quiet(40000);
    @(negedge core_clk);
    engine_hold = 1'b1;
    expect_events[13] += 4;
    for (int k = 0; k < 6; k++) begin
      default_spec();
      spec_class = k >= 4 ? CL_SHED : CL_LATE;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    drain_input(100);
    @(negedge core_clk);
    engine_hold = 1'b0;
    wait_quiet(40000);
    set_config(6'h00, 1'b1, 1'b0);
    for (int k = 0; k < 2; k++) begin
      default_spec();
      build_frame(id);
      send_frame(id);
    end
    wait_quiet(40000);
    set_config(6'h00, 1'b1, 1'b1);
    check_records("after pops");
    check_phase("drop capture, after pops", CAPTURE_COUNTERS);

    // sampling: one in 16 window failures, one in 256 malformed headers, status errors off
    start_phase("drop capture, sampling");
    host_pops = records_seen;
    capture_rate = 20'h0 | (20'd2 << 2) | (20'd3 << 10);
    wait_cycles(10);
    line_rate = 1'b0;
    for (int k = 0; k < 40; k++) begin
      drop_frame(5);
      if (k % 8 == 0) begin
        drop_frame(3);
        drop_frame(6);
      end
      if (records_expected - host_pops > 12) begin
        wait_quiet(40000);
        host_pops = records_seen;
      end
    end
    wait_quiet(40000);
    check_records("sampling");
    check_phase("drop capture, sampling", CAPTURE_COUNTERS);

    // the counts of a reason run while its rate is off
    start_phase("drop capture, counts kept while off");
    host_pops = records_seen;
    capture_rate = 20'd2 << 16;
    wait_cycles(10);
    for (int k = 0; k < 20; k++) drop_frame(6);
    wait_quiet(40000);
    check_records("counts kept while off");
    check_phase("drop capture, counts kept while off", CAPTURE_COUNTERS);
    line_rate = 1'b1;

    // late frames: each dropped one is captured with reason 9 and leaves its place in
    // order, and its verdict, released after the deadline, is refused; then a frame
    // passed by its policy is held by a full TX FIFO past its start deadline and is
    // captured with reason 9 as well
    start_phase("drop capture, late frames");
    host_pops = records_seen;
    capture_rate = 20'd1 << 18;
    late_pass = 1'b0;
    wait_cycles(10);
    @(negedge core_clk);
    engine_mode = 1;
    held_first = pop_count;
    for (int k = 0; k < 2; k++) begin
      default_spec();
      spec_class = CL_LATE;
      build_frame(id);
      expect_lookup(id);
      send_frame(id);
    end
    pass_frame();
    drain_input(400);
    release_reverse(held_first, pop_count - 1);
    expect_events[13] += pop_count - held_first;
    @(negedge core_clk);
    engine_mode = 0;
    wait_quiet(40000);
    @(negedge core_clk);
    tx_stall = 1'b1;
    default_spec();
    spec_flags = 8'h02;
    build_frame(id);
    expect_late(id);
    send_frame(id);
    wait_cycles(400);
    @(negedge core_clk);
    tx_stall = 1'b0;
    wait_quiet(40000);
    check_records("late frames");
    check_phase("drop capture, late frames", CAPTURE_COUNTERS);
    if (seen_events[15] != 3) fail($sformatf("late frames: counter 15 is %0d, expected 3", seen_events[15]));

    // a quarantine that starts during a copy lets the copy finish
    start_phase("drop capture, quarantine during a copy");
    host_pops = records_seen;
    capture_rate = 20'h15555;
    wait_cycles(10);
    drop_frame(6);
    wait (capture_valid);
    wait_cycles(3);
    @(negedge core_clk);
    quarantine = 1'b1;
    wait_cycles(400);
    @(negedge core_clk);
    quarantine = 1'b0;
    wait_cycles(2);
    drop_frame(7);
    wait_quiet(40000);
    check_records("quarantine during a copy");
    check_phase("drop capture, quarantine during a copy", CAPTURE_COUNTERS);

    // a core reset cuts a copy short and clears the sampling counts, so the first
    // status error after it is selected at one in 256
    start_phase("drop capture, core reset during a copy");
    host_pops = records_seen;
    capture_rate = 20'd1 << 16;
    wait_cycles(10);
    for (int k = 0; k < 3; k++) drop_frame(8);
    wait (capture_valid);
    wait_cycles(6);
    @(negedge core_clk);
    core_rst = 1'b1;
    wait_cycles(3);
    @(negedge core_clk);
    words_read = words_written;
    core_rst = 1'b0;
    wait_cycles(10);
    start_phase("drop capture, after a core reset");
    model_reset();
    capture_rate = 20'd3 << 16;
    expect_pointer = frame_count;
    for (int k = 0; k < 3; k++) drop_frame(8);
    wait_quiet(40000);
    check_records("after a core reset");
    if (records_seen != 1) fail($sformatf("after a core reset: %0d records, expected 1", records_seen));
    check_phase("drop capture, after a core reset", CAPTURE_COUNTERS);

    capture_model = 1'b0;
    tail_fill = 1'b0;
    capture_rate = '0;

    $display("capture records %0d", records_seen);
    $display("starts: oldest at age %0d cycles, at most %0d words ahead", oldest_start, most_ahead);
    $display("requests %0d, frames out %0d, aborted %0d", pop_count, frames_out, aborts_out);
    if (errors == 0) $display("PASS tb_port_lane");
    else $display("FAIL tb_port_lane: %0d errors", errors);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 3000000.0);
    $display("FAIL tb_port_lane: timeout");
    $finish;
  end

endmodule
