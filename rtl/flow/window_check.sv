// Window check and digest update for one candidate entry
//
// The first stage unpacks the entry, works out both sides' scales and forms every
// 32-bit bound, so the second stage is only compares and the 11-bit field updates.
// Alongside the check it builds the fresh entry that a valid cookie would insert,
// using the cookie's window scale instead of the entry's.
module window_check
  import ackf_pkg::*;
(
  input  logic               clk,
  input  logic [ENTRY_W-1:0] entry,
  input  logic               dir,
  input  logic [31:0]        seq,
  input  logic [31:0]        ack,
  input  logic [15:0]        len,
  input  logic [15:0]        win,
  input  logic [7:0]         flags,
  input  logic [3:0]         server_wscale,
  input  logic [1:0]         epoch,
  input  logic [TAG_W-1:0]   tag,
  input  logic [3:0]         cookie_cws,
  output logic               pass,
  output logic [ENTRY_W-1:0] updated,
  output logic [ENTRY_W-1:0] fresh
);

  localparam logic [31:0] GRANULE = 32'd1 << GRANULE_SHIFT;

  function automatic logic [FIELD_W-1:0] round_up(input logic [31:0] value);
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] biased;
    // verilator lint_on UNUSEDSIGNAL
    biased = value + (GRANULE - 32'd1);
    return biased[31:GRANULE_SHIFT];
  endfunction

  function automatic logic [31:0] field_value(input logic [FIELD_W-1:0] field);
    return {field, {GRANULE_SHIFT{1'b0}}};
  endfunction

  function automatic logic [FIELD_W-1:0] field_max(input logic [FIELD_W-1:0] current,
                                                   input logic [FIELD_W-1:0] candidate);
    logic [FIELD_W-1:0] ahead;
    ahead = candidate - current;
    return (ahead != '0 && !ahead[FIELD_W-1]) ? candidate : current;
  endfunction

  // scale of one side; 15 on either end turns scaling off for the flow
  function automatic logic [3:0] side_scale(input logic [3:0] client_scale,
                                            input logic [3:0] server_scale,
                                            input logic       is_client);
    logic [3:0] chosen;
    if (client_scale == WSCALE_OFF || server_scale == WSCALE_OFF)
      return 4'd0;
    chosen = is_client ? client_scale : server_scale;
    return (chosen > 4'd14) ? 4'd14 : chosen;
  endfunction

  // entry fields by side
  logic [FIELD_W-1:0] hi_x, edge_x, hi_y, edge_y;
  logic               client_side;
  logic [3:0]         entry_cws;

  assign client_side = entry[EN_CSIDE];
  assign entry_cws   = entry[EN_CWS +: 4];
  assign hi_x   = dir ? entry[EN_HI1 +: FIELD_W]   : entry[EN_HI0 +: FIELD_W];
  assign edge_x = dir ? entry[EN_EDGE1 +: FIELD_W] : entry[EN_EDGE0 +: FIELD_W];
  assign hi_y   = dir ? entry[EN_HI0 +: FIELD_W]   : entry[EN_HI1 +: FIELD_W];
  assign edge_y = dir ? entry[EN_EDGE0 +: FIELD_W] : entry[EN_EDGE1 +: FIELD_W];

  // scales and bounds
  logic [3:0]  scale_x, scale_y, fresh_scale_x, fresh_scale_y;
  logic [31:0] maxwin_x, maxwin_y, fresh_maxwin_y;
  logic        fin;

  assign scale_x = side_scale(entry_cws, server_wscale, client_side == dir);
  assign scale_y = side_scale(entry_cws, server_wscale, client_side != dir);
  assign fresh_scale_x = side_scale(cookie_cws, server_wscale, 1'b1);
  assign fresh_scale_y = side_scale(cookie_cws, server_wscale, 1'b0);
  assign maxwin_x = {16'd0, 16'hFFFF} << scale_x;
  assign maxwin_y = {16'd0, 16'hFFFF} << scale_y;
  assign fresh_maxwin_y = {16'd0, 16'hFFFF} << fresh_scale_y;
  assign fin = flags[TCP_FIN];

  // first stage
  logic [31:0]        s1_seq, s1_ack, s1_seg_end, s1_advance;
  logic [31:0]        s1_edge_y, s1_hi_y, s1_seq_floor, s1_ack_floor;
  logic [31:0]        s1_fresh_advance, s1_fresh_edge;
  logic               s1_ack_flag, s1_dir;
  logic [FIELD_W-1:0] s1_hi_x, s1_edge_x;
  logic [ENTRY_W-1:0] s1_entry;
  logic [1:0]         s1_epoch;
  logic [TAG_W-1:0]   s1_tag;
  logic [3:0]         s1_cookie_cws;

  always_ff @(posedge clk) begin
    s1_seq       <= seq;
    s1_ack       <= ack;
    s1_seg_end   <= seq + {16'd0, len} + {31'd0, fin};
    s1_advance   <= ack + ({16'd0, win} << scale_x);
    s1_edge_y    <= field_value(edge_y);
    s1_hi_y      <= field_value(hi_y);
    s1_seq_floor <= field_value(hi_x) - 2 * GRANULE - maxwin_y;
    s1_ack_floor <= field_value(hi_y) - 2 * GRANULE - maxwin_x;
    s1_fresh_advance <= ack + ({16'd0, win} << fresh_scale_x);
    s1_fresh_edge    <= seq + fresh_maxwin_y;
    s1_ack_flag  <= flags[TCP_ACK];
    s1_dir       <= dir;
    s1_hi_x      <= hi_x;
    s1_edge_x    <= edge_x;
    s1_entry     <= entry;
    s1_epoch     <= epoch;
    s1_tag       <= tag;
    s1_cookie_cws <= cookie_cws;
  end

  // second stage: checks C1 to C4
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] seq_over_edge, end_over_floor, ack_over_hi, ack_over_floor;
  // verilator lint_on UNUSEDSIGNAL
  logic        seq_in_window, end_above_floor, ack_not_ahead, ack_above_floor;

  assign seq_over_edge  = s1_seq - s1_edge_y;
  assign end_over_floor = s1_seg_end - s1_seq_floor;
  assign ack_over_hi    = s1_ack - s1_hi_y;
  assign ack_over_floor = s1_ack - s1_ack_floor;

  assign seq_in_window   = seq_over_edge[31] || seq_over_edge == '0;
  assign end_above_floor = !end_over_floor[31];
  assign ack_not_ahead   = !s1_ack_flag || ack_over_hi[31] || ack_over_hi == '0;
  assign ack_above_floor = !s1_ack_flag || !ack_over_floor[31];

  // sender's fields after the update
  logic [FIELD_W-1:0] new_hi_x, new_edge_x;

  assign new_hi_x   = field_max(s1_hi_x, round_up(s1_seg_end));
  assign new_edge_x = s1_ack_flag ? field_max(s1_edge_x, round_up(s1_advance)) : s1_edge_x;

  logic [ENTRY_W-1:0] updated_next, fresh_next;

  always_comb begin
    updated_next = s1_entry;
    updated_next[EN_AGE +: 2] = s1_epoch;
    if (s1_dir) begin
      updated_next[EN_HI1 +: FIELD_W]   = new_hi_x;
      updated_next[EN_EDGE1 +: FIELD_W] = new_edge_x;
    end else begin
      updated_next[EN_HI0 +: FIELD_W]   = new_hi_x;
      updated_next[EN_EDGE0 +: FIELD_W] = new_edge_x;
    end
  end

  // entry a valid cookie inserts, the sender being the client
  always_comb begin
    fresh_next = '0;
    fresh_next[EN_TAG +: TAG_W] = s1_tag;
    fresh_next[EN_AGE +: 2]     = s1_epoch;
    fresh_next[EN_CSIDE]        = s1_dir;
    fresh_next[EN_CWS +: 4]     = s1_cookie_cws;
    if (s1_dir) begin
      fresh_next[EN_HI1 +: FIELD_W]   = round_up(s1_seg_end);
      fresh_next[EN_EDGE1 +: FIELD_W] = round_up(s1_fresh_advance);
      fresh_next[EN_HI0 +: FIELD_W]   = round_up(s1_ack);
      fresh_next[EN_EDGE0 +: FIELD_W] = round_up(s1_fresh_edge);
    end else begin
      fresh_next[EN_HI0 +: FIELD_W]   = round_up(s1_seg_end);
      fresh_next[EN_EDGE0 +: FIELD_W] = round_up(s1_fresh_advance);
      fresh_next[EN_HI1 +: FIELD_W]   = round_up(s1_ack);
      fresh_next[EN_EDGE1 +: FIELD_W] = round_up(s1_fresh_edge);
    end
  end

  always_ff @(posedge clk) begin
    pass    <= seq_in_window && end_above_floor && ack_not_ahead && ack_above_floor;
    updated <= updated_next;
    fresh   <= fresh_next;
  end

endmodule
