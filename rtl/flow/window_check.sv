// Window check and digest update for one candidate entry
//
// Every bound of C1 to C4 is a segment value less a stored field, plus a constant that
// depends only on one side's window scale. window_bounds forms the segment's part for
// all fifteen scales, window_core picks two of them by the entry's scales and compares
// on the top 11 bits, and window_fresh builds the entry a valid cookie would insert.
// The engine forms tops and a carry per scale once per operation (window_carries), each
// of its checks adds its own scales' parts (window_pick), and window_check is the same.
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

  logic [15*FIELD_W-1:0] ack_floor, advance, end_floor;
  logic [FIELD_W-1:0] seq_top, ack_top, end_up;
  logic               seq_aligned, ack_aligned, ack_flag;
  logic [3:0]         scale_x, scale_y;

  window_bounds bounds (
    .seq, .ack, .len, .win, .flags,
    .ack_floor, .advance, .end_floor, .seq_top, .ack_top, .end_up,
    .seq_aligned, .ack_aligned, .ack_flag);

  window_scales scales (
    .cws(entry[EN_CWS +: 4]), .client_side(entry[EN_CSIDE]), .dir, .server_wscale,
    .scale_x, .scale_y);

  // segment terms of the second stage
  logic [FIELD_W-1:0] late_seq_top, late_ack_top, late_end_up;
  logic               late_seq_aligned, late_ack_aligned, late_ack_flag;

  always_ff @(posedge clk) begin
    late_seq_top     <= seq_top;
    late_ack_top     <= ack_top;
    late_end_up      <= end_up;
    late_seq_aligned <= seq_aligned;
    late_ack_aligned <= ack_aligned;
    late_ack_flag    <= ack_flag;
  end

  window_core core (
    .clk, .entry, .dir, .scale_x, .scale_y, .epoch, .ack_floor, .advance, .end_floor,
    .seq_top(late_seq_top), .ack_top(late_ack_top), .end_up(late_end_up),
    .seq_aligned(late_seq_aligned), .ack_aligned(late_ack_aligned), .ack_flag(late_ack_flag),
    .pass, .updated);

  // a fresh entry's client is the sender
  logic [3:0] fresh_scale_x, fresh_scale_y;

  window_scales fresh_scales (
    .cws(cookie_cws), .client_side(1'b1), .dir(1'b1), .server_wscale,
    .scale_x(fresh_scale_x), .scale_y(fresh_scale_y));

  window_fresh fresh_entry (
    .clk, .dir, .seq, .ack, .len, .win, .flags, .scale_x(fresh_scale_x),
    .scale_y(fresh_scale_y), .epoch, .tag, .cookie_cws, .fresh);

endmodule

// verilator lint_off DECLFILENAME

// Scales of the sender (x) and the receiver (y) for one entry
module window_scales
  import ackf_pkg::*;
(
  input  logic [3:0] cws,
  input  logic       client_side,
  input  logic       dir,
  input  logic [3:0] server_wscale,
  output logic [3:0] scale_x,
  output logic [3:0] scale_y
);

  // 15 on either end turns scaling off for the flow
  logic       scaling_off;
  logic [3:0] client_scale, server_scale;

  assign scaling_off  = cws == WSCALE_OFF || server_wscale == WSCALE_OFF;
  assign client_scale = scaling_off ? 4'd0 : (cws > 4'd14) ? 4'd14 : cws;
  assign server_scale = scaling_off ? 4'd0 : (server_wscale > 4'd14) ? 4'd14 : server_wscale;
  assign scale_x = client_side == dir ? client_scale : server_scale;
  assign scale_y = client_side == dir ? server_scale : client_scale;

endmodule

// The same scales with the client scale's compare with 15 made ahead
//
// With scaling on, neither scale is above 14, so the clamp of window_scales drops out.
module window_key_scales
  import ackf_pkg::*;
(
  input  logic       client_off,
  input  logic       client_side,
  input  logic [3:0] client_scale,
  input  logic       dir,
  input  logic [3:0] server_wscale,
  output logic [3:0] scale_x,
  output logic [3:0] scale_y
);

  logic scaling_off;

  assign scaling_off = client_off || server_wscale == WSCALE_OFF;
  assign scale_x = scaling_off ? 4'd0 : client_side == dir ? client_scale : server_wscale;
  assign scale_y = scaling_off ? 4'd0 : client_side == dir ? server_wscale : client_scale;

endmodule

// Segment terms of every bound, one table entry per window scale
//
// C2 and C4 compare d(v, val(F) - 2G - MAXWIN) >= 0, which is the sign of
// (v + 2G + MAXWIN) - val(F). The field has no bits below the granule, so only the
// top 11 bits of the sum take part and the compare is an 11-bit subtraction.
module window_bounds
  import ackf_pkg::*;
#(
  parameter int SCALES = 15
) (
  input  logic [31:0] seq,
  input  logic [31:0] ack,
  input  logic [15:0] len,
  input  logic [15:0] win,
  input  logic [7:0]  flags,
  output logic [SCALES*FIELD_W-1:0] ack_floor,
  output logic [SCALES*FIELD_W-1:0] advance,
  output logic [SCALES*FIELD_W-1:0] end_floor,
  output logic [FIELD_W-1:0] seq_top,
  output logic [FIELD_W-1:0] ack_top,
  output logic [FIELD_W-1:0] end_up,
  output logic seq_aligned,
  output logic ack_aligned,
  output logic ack_flag
);

  localparam logic [31:0] GRANULE = 32'd1 << GRANULE_SHIFT;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] seg_end, end_biased, ack_biased;
  logic [31:0] ack_sum [SCALES];
  logic [31:0] advance_sum [SCALES];
  logic [31:0] end_sum [SCALES];
  // verilator lint_on UNUSEDSIGNAL

  assign seg_end    = seq + {16'd0, len} + {31'd0, flags[TCP_FIN]};
  assign end_biased = seg_end + (GRANULE - 32'd1);
  assign ack_biased = ack + (GRANULE - 32'd1);

  for (genvar scale = 0; scale < SCALES; scale++) begin : by_scale
    localparam logic [31:0] FLOOR_OFFSET = 2 * GRANULE + ({16'd0, 16'hFFFF} << scale);

    assign ack_sum[scale]     = ack + FLOOR_OFFSET;
    assign end_sum[scale]     = seg_end + FLOOR_OFFSET;
    assign advance_sum[scale] = ack_biased + ({16'd0, win} << scale);

    assign ack_floor[scale*FIELD_W +: FIELD_W] = ack_sum[scale][31:GRANULE_SHIFT];
    assign end_floor[scale*FIELD_W +: FIELD_W] = end_sum[scale][31:GRANULE_SHIFT];
    assign advance[scale*FIELD_W +: FIELD_W]   = advance_sum[scale][31:GRANULE_SHIFT];
  end

  assign seq_top     = seq[31:GRANULE_SHIFT];
  assign ack_top     = ack[31:GRANULE_SHIFT];
  assign end_up      = end_biased[31:GRANULE_SHIFT];
  assign seq_aligned = seq[GRANULE_SHIFT-1:0] == '0;
  assign ack_aligned = ack[GRANULE_SHIFT-1:0] == '0;
  assign ack_flag    = flags[TCP_ACK];

endmodule

// Window bounds as top bits and one carry per scale
//
// A bound is the top 11 bits of a segment value plus a term of the scale, so it is the
// value's top bits, the term's top bits and the carry out of the low 21 bits. Only the
// tops and the fifteen carries travel to the checks, and each check adds its own pair.
module window_carries
  import ackf_pkg::*;
(
  input  logic [31:0] seq,
  input  logic [31:0] ack,
  input  logic [15:0] len,
  input  logic [15:0] win,
  input  logic [7:0]  flags,
  output logic [FIELD_W-1:0] ack_base,
  output logic [FIELD_W-1:0] end_base,
  output logic [FIELD_W-1:0] advance_base,
  output logic [14:0] ack_carry,
  output logic [14:0] end_carry,
  output logic [14:0] advance_carry,
  output logic [FIELD_W-1:0] seq_top,
  output logic [FIELD_W-1:0] ack_top,
  output logic [FIELD_W-1:0] end_up,
  output logic seq_aligned,
  output logic ack_aligned,
  output logic ack_flag
);

  localparam logic [31:0] GRANULE = 32'd1 << GRANULE_SHIFT;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] seg_end, end_biased, ack_biased;
  // verilator lint_on UNUSEDSIGNAL

  assign seg_end    = seq + {16'd0, len} + {31'd0, flags[TCP_FIN]};
  assign end_biased = seg_end + (GRANULE - 32'd1);
  assign ack_biased = ack + (GRANULE - 32'd1);

  for (genvar scale = 0; scale < 15; scale++) begin : by_scale
    localparam logic [31:0] FLOOR_OFFSET = 2 * GRANULE + ({16'd0, 16'hFFFF} << scale);
    localparam logic [GRANULE_SHIFT:0] FLOOR_LOW = {1'b0, FLOOR_OFFSET[GRANULE_SHIFT-1:0]};

    logic [GRANULE_SHIFT:0] ack_low_sum, end_low_sum, advance_low_sum;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0]            window_shifted;
    // verilator lint_on UNUSEDSIGNAL

    assign window_shifted  = {16'd0, win} << scale;
    assign ack_low_sum     = {1'b0, ack[GRANULE_SHIFT-1:0]} + FLOOR_LOW;
    assign end_low_sum     = {1'b0, seg_end[GRANULE_SHIFT-1:0]} + FLOOR_LOW;
    assign advance_low_sum = {1'b0, ack_biased[GRANULE_SHIFT-1:0]} + {1'b0, window_shifted[GRANULE_SHIFT-1:0]};

    assign ack_carry[scale]     = ack_low_sum[GRANULE_SHIFT];
    assign end_carry[scale]     = end_low_sum[GRANULE_SHIFT];
    assign advance_carry[scale] = advance_low_sum[GRANULE_SHIFT];
  end

  assign ack_base     = ack[31:GRANULE_SHIFT];
  assign end_base     = seg_end[31:GRANULE_SHIFT];
  assign advance_base = ack_biased[31:GRANULE_SHIFT];
  assign seq_top      = seq[31:GRANULE_SHIFT];
  assign ack_top      = ack[31:GRANULE_SHIFT];
  assign end_up       = end_biased[31:GRANULE_SHIFT];
  assign seq_aligned  = seq[GRANULE_SHIFT-1:0] == '0;
  assign ack_aligned  = ack[GRANULE_SHIFT-1:0] == '0;
  assign ack_flag     = flags[TCP_ACK];

endmodule

// One check's three bounds from the tops and carries, for its own scales
module window_pick
  import ackf_pkg::*;
(
  input  logic [3:0]         scale_x,
  input  logic [3:0]         scale_y,
  input  logic [FIELD_W-1:0] ack_base,
  input  logic [FIELD_W-1:0] end_base,
  input  logic [FIELD_W-1:0] advance_base,
  input  logic [15:0]        win,
  input  logic [14:0]        ack_carry,
  input  logic [14:0]        end_carry,
  input  logic [14:0]        advance_carry,
  output logic [FIELD_W-1:0] ack_floor,
  output logic [FIELD_W-1:0] advance,
  output logic [FIELD_W-1:0] end_floor
);

  localparam logic [31:0] GRANULE = 32'd1 << GRANULE_SHIFT;

  // top bits of the floor offset, 2G plus the largest window at the scale
  function automatic logic [FIELD_W-1:0] floor_top(input logic [3:0] scale);
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] offset;
    // verilator lint_on UNUSEDSIGNAL
    offset = 2 * GRANULE + ({16'd0, 16'hFFFF} << scale);
    return offset[31:GRANULE_SHIFT];
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] window_shifted;
  // verilator lint_on UNUSEDSIGNAL

  assign window_shifted = {16'd0, win} << scale_x;
  assign ack_floor = ack_base + floor_top(scale_x) + FIELD_W'(ack_carry[scale_x]);
  assign end_floor = end_base + floor_top(scale_y) + FIELD_W'(end_carry[scale_y]);
  assign advance   = advance_base + window_shifted[31:GRANULE_SHIFT] + FIELD_W'(advance_carry[scale_x]);

endmodule

// Checks C1 to C4 and the sender's field updates, two register stages
//
// The first stage takes the entry, its scales and the bound tables and picks the two
// bounds. The segment terms of the second stage (seq_top to ack_flag) are sampled a
// cycle later than the entry.
module window_core
  import ackf_pkg::*;
#(
  parameter int SCALES = 15
) (
  input  logic               clk,
  input  logic [ENTRY_W-1:0] entry,
  input  logic               dir,
  input  logic [3:0]         scale_x,
  input  logic [3:0]         scale_y,
  input  logic [1:0]         epoch,
  input  logic [SCALES*FIELD_W-1:0] ack_floor,
  input  logic [SCALES*FIELD_W-1:0] advance,
  input  logic [SCALES*FIELD_W-1:0] end_floor,
  input  logic [FIELD_W-1:0] seq_top,
  input  logic [FIELD_W-1:0] ack_top,
  input  logic [FIELD_W-1:0] end_up,
  input  logic               seq_aligned,
  input  logic               ack_aligned,
  input  logic               ack_flag,
  output logic               pass,
  output logic [ENTRY_W-1:0] updated
);

  function automatic logic [FIELD_W-1:0] pick(input logic [SCALES*FIELD_W-1:0] table_in,
                                              input logic [3:0] scale);
    return table_in[scale*FIELD_W +: FIELD_W];
  endfunction

  function automatic logic [FIELD_W-1:0] field_max(input logic [FIELD_W-1:0] current,
                                                   input logic [FIELD_W-1:0] candidate);
    logic [FIELD_W-1:0] ahead;
    ahead = candidate - current;
    return (ahead != '0 && !ahead[FIELD_W-1]) ? candidate : current;
  endfunction

  // first stage
  logic [FIELD_W-1:0] s1_hi_x, s1_edge_x, s1_hi_y, s1_edge_y;
  logic [FIELD_W-1:0] s1_ack_floor, s1_advance, s1_end_floor;
  logic [ENTRY_W-1:0] s1_entry;
  logic               s1_dir;
  logic [1:0]         s1_epoch;

  always_ff @(posedge clk) begin
    s1_hi_x      <= dir ? entry[EN_HI1 +: FIELD_W]   : entry[EN_HI0 +: FIELD_W];
    s1_edge_x    <= dir ? entry[EN_EDGE1 +: FIELD_W] : entry[EN_EDGE0 +: FIELD_W];
    s1_hi_y      <= dir ? entry[EN_HI0 +: FIELD_W]   : entry[EN_HI1 +: FIELD_W];
    s1_edge_y    <= dir ? entry[EN_EDGE0 +: FIELD_W] : entry[EN_EDGE1 +: FIELD_W];
    s1_ack_floor <= pick(ack_floor, scale_x);
    s1_advance   <= pick(advance, scale_x);
    s1_end_floor <= pick(end_floor, scale_y);
    s1_entry     <= entry;
    s1_dir       <= dir;
    s1_epoch     <= epoch;
  end

  // second stage: checks C1 to C4 on the top bits
  logic [FIELD_W-1:0] seq_over_edge, end_over_floor, ack_over_hi, ack_over_floor;
  logic               seq_in_window, end_above_floor, ack_not_ahead, ack_above_floor;

  assign seq_over_edge  = seq_top - s1_edge_y;
  assign end_over_floor = s1_end_floor - s1_hi_x;
  assign ack_over_hi    = ack_top - s1_hi_y;
  assign ack_over_floor = s1_ack_floor - s1_hi_y;

  assign seq_in_window   = seq_over_edge[FIELD_W-1] || (seq_over_edge == '0 && seq_aligned);
  assign end_above_floor = !end_over_floor[FIELD_W-1];
  assign ack_not_ahead   = !ack_flag || ack_over_hi[FIELD_W-1] || (ack_over_hi == '0 && ack_aligned);
  assign ack_above_floor = !ack_flag || !ack_over_floor[FIELD_W-1];

  // sender's fields after the update
  logic [FIELD_W-1:0] new_hi_x, new_edge_x;
  logic [ENTRY_W-1:0] updated_next;

  assign new_hi_x   = field_max(s1_hi_x, end_up);
  assign new_edge_x = ack_flag ? field_max(s1_edge_x, s1_advance) : s1_edge_x;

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

  always_ff @(posedge clk) begin
    pass    <= seq_in_window && end_above_floor && ack_not_ahead && ack_above_floor;
    updated <= updated_next;
  end

endmodule

// Entry a valid cookie inserts, the sender being the client, two register stages
//
// The scales are the cookie's client scale and the server scale, worked out ahead.
module window_fresh
  import ackf_pkg::*;
(
  input  logic               clk,
  input  logic               dir,
  input  logic [31:0]        seq,
  input  logic [31:0]        ack,
  input  logic [15:0]        len,
  input  logic [15:0]        win,
  input  logic [7:0]         flags,
  input  logic [3:0]         scale_x,
  input  logic [3:0]         scale_y,
  input  logic [1:0]         epoch,
  input  logic [TAG_W-1:0]   tag,
  input  logic [3:0]         cookie_cws,
  output logic [ENTRY_W-1:0] fresh
);

  // rounding up to the granule is the top bits plus one when any low bit is set
  function automatic logic [FIELD_W:0] split(input logic [31:0] value);
    return {value[31:GRANULE_SHIFT], value[GRANULE_SHIFT-1:0] != '0};
  endfunction

  function automatic logic [FIELD_W-1:0] round_up(input logic [FIELD_W:0] value);
    return value[FIELD_W:1] + FIELD_W'(value[0]);
  endfunction

  // first stage: the sums, rounded in the second
  logic [31:0]      s1_seg_end, s1_ack, s1_advance, s1_edge;
  logic             s1_dir;
  logic [1:0]       s1_epoch;
  logic [TAG_W-1:0] s1_tag;
  logic [3:0]       s1_cookie_cws;

  always_ff @(posedge clk) begin
    s1_seg_end    <= seq + {16'd0, len} + {31'd0, flags[TCP_FIN]};
    s1_ack        <= ack;
    s1_advance    <= ack + ({16'd0, win} << scale_x);
    s1_edge       <= seq + ({16'd0, 16'hFFFF} << scale_y);
    s1_dir        <= dir;
    s1_epoch      <= epoch;
    s1_tag        <= tag;
    s1_cookie_cws <= cookie_cws;
  end

  logic [ENTRY_W-1:0] fresh_next;
  logic [FIELD_W-1:0] seg_end_up, ack_up, advance_up, edge_up;

  assign seg_end_up = round_up(split(s1_seg_end));
  assign ack_up     = round_up(split(s1_ack));
  assign advance_up = round_up(split(s1_advance));
  assign edge_up    = round_up(split(s1_edge));

  always_comb begin
    fresh_next = '0;
    fresh_next[EN_TAG +: TAG_W] = s1_tag;
    fresh_next[EN_AGE +: 2]     = s1_epoch;
    fresh_next[EN_CSIDE]        = s1_dir;
    fresh_next[EN_CWS +: 4]     = s1_cookie_cws;
    if (s1_dir) begin
      fresh_next[EN_HI1 +: FIELD_W]   = seg_end_up;
      fresh_next[EN_EDGE1 +: FIELD_W] = advance_up;
      fresh_next[EN_HI0 +: FIELD_W]   = ack_up;
      fresh_next[EN_EDGE0 +: FIELD_W] = edge_up;
    end else begin
      fresh_next[EN_HI0 +: FIELD_W]   = seg_end_up;
      fresh_next[EN_EDGE0 +: FIELD_W] = advance_up;
      fresh_next[EN_HI1 +: FIELD_W]   = ack_up;
      fresh_next[EN_EDGE1 +: FIELD_W] = edge_up;
    end
  end

  always_ff @(posedge clk)
    fresh <= fresh_next;

endmodule

// verilator lint_on DECLFILENAME
