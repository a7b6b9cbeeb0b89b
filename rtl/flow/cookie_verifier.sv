// SYN-cookie check of a missed segment
//
// The cookie is the acknowledged number minus one. Its slot bits pick the current
// or the previous secret and slot, and a two-round multiply hash of the client's
// 4-tuple, the slot and the cookie's MSS and scale fields must reproduce its MAC.
// One check enters per cycle and every check takes exactly twelve cycles. The
// multipliers lie far from the engine and from each other, so every net that
// crosses to or between them starts at a register and ends at one after at most
// one short logic step.
module cookie_verifier
  import ackf_pkg::*;
#(
  parameter int CTX_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [31:0]       src_ip,
  input  logic [31:0]       dst_ip,
  input  logic [15:0]       src_port,
  input  logic [15:0]       dst_port,
  input  logic [31:0]       ack,
  input  logic [CTX_W-1:0]  in_ctx,
  input  logic [255:0]      secret_cur,
  input  logic [255:0]      secret_prev,
  input  logic [15:0]       slot_cur,
  input  logic [15:0]       slot_prev,
  input  logic              cur_valid,
  input  logic              prev_valid,
  output logic              out_valid,
  output logic              out_pass,
  output logic [3:0]        out_cws,
  output logic [CTX_W-1:0]  out_ctx
);

  localparam int LATENCY = 12;

  // side band through the pipeline
  logic [LATENCY-1:0]  valid_pipe;
  logic [CTX_W-1:0]    ctx_pipe [LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    ctx_pipe[0] <= in_ctx;
    for (int s = 1; s < LATENCY; s++)
      ctx_pipe[s] <= ctx_pipe[s-1];
  end

  function automatic logic [15:0] secret_word(input logic [255:0] key, input int index);
    return key[16*index +: 16];
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // input registers
  // The secret and slot pairs are taken with the segment, so a check uses the pair
  // in force in the cycle it enters even when a commit lands one cycle later.
  logic [31:0]  ack_in;
  logic [15:0]  tuple_in [6];
  logic [255:0] secret_cur_in, secret_prev_in;
  logic [15:0]  slot_cur_in, slot_prev_in;
  logic         cur_valid_in, prev_valid_in;

  always_ff @(posedge clk) begin
    ack_in         <= ack;
    tuple_in[0]    <= src_port;
    tuple_in[1]    <= dst_port;
    tuple_in[2]    <= src_ip[15:0];
    tuple_in[3]    <= src_ip[31:16];
    tuple_in[4]    <= dst_ip[15:0];
    tuple_in[5]    <= dst_ip[31:16];
    secret_cur_in  <= secret_cur;
    secret_prev_in <= secret_prev;
    slot_cur_in    <= slot_cur;
    slot_prev_in   <= slot_prev;
    cur_valid_in   <= cur_valid;
    prev_valid_in  <= prev_valid;
  end

  // cookie and slot match
  logic [31:0]        cookie_next;
  logic [CK_SLOT-1:0] cookie;
  logic               match_cur, match_prev;
  logic [15:0]        tuple_cookie [6];
  logic [255:0]       secret_cur_cookie, secret_prev_cookie;
  logic [15:0]        slot_cur_cookie, slot_prev_cookie;

  assign cookie_next = ack_in - 32'd1;

  always_ff @(posedge clk) begin
    cookie             <= cookie_next[CK_SLOT-1:0];
    match_cur          <= cur_valid_in && cookie_next[CK_SLOT +: 2] == slot_cur_in[1:0];
    match_prev         <= prev_valid_in && cookie_next[CK_SLOT +: 2] == slot_prev_in[1:0];
    for (int i = 0; i < 6; i++)
      tuple_cookie[i] <= tuple_in[i];
    secret_cur_cookie  <= secret_cur_in;
    secret_prev_cookie <= secret_prev_in;
    slot_cur_cookie    <= slot_cur_in;
    slot_prev_cookie   <= slot_prev_in;
  end

  // secret selection
  logic [255:0]      secret;
  logic [15:0]       message [8];
  logic              selected;
  logic [CK_CWS+3:0] cookie_fields;

  always_ff @(posedge clk) begin
    secret        <= match_cur ? secret_cur_cookie : secret_prev_cookie;
    selected      <= match_cur || match_prev;
    cookie_fields <= cookie[CK_CWS+3:0];
    for (int i = 0; i < 6; i++)
      message[i] <= tuple_cookie[i];
    message[6] <= match_cur ? slot_cur_cookie : slot_prev_cookie;
    message[7] <= {10'd0, cookie[CK_MSS +: 2], cookie[CK_CWS +: 4]};
  end

  // result side band from the selection to the compare
  localparam int SIDE_STAGES = LATENCY - 4;

  logic                selected_pipe [SIDE_STAGES];
  logic [3:0]          cws_pipe      [SIDE_STAGES+1];
  logic [CK_MAC_W-1:0] mac_pipe      [SIDE_STAGES];

  always_ff @(posedge clk) begin
    selected_pipe[0] <= selected;
    cws_pipe[0]      <= cookie_fields[CK_CWS +: 4];
    mac_pipe[0]      <= cookie_fields[CK_MAC_W-1:0];
    for (int s = 1; s < SIDE_STAGES; s++) begin
      selected_pipe[s] <= selected_pipe[s-1];
      mac_pipe[s]      <= mac_pipe[s-1];
    end
    for (int s = 1; s <= SIDE_STAGES; s++)
      cws_pipe[s] <= cws_pipe[s-1];
  end

  // second round key, held until the second round operands
  logic [255:0] key_pipe [4];

  always_ff @(posedge clk) begin
    key_pipe[0] <= secret;
    for (int s = 1; s < 4; s++)
      key_pipe[s] <= key_pipe[s-1];
  end

  // first round, operands and products registered inside the multipliers
  logic [3:0][31:0] a_product, b_product;

  for (genvar i = 0; i < 4; i++) begin : first_round
    logic [15:0] a_left, a_right, b_left, b_right;
    logic [31:0] a_out, b_out;

    assign a_left  = message[2*i]   ^ secret_word(secret, 2*i);
    assign a_right = message[2*i+1] ^ secret_word(secret, 2*i+1);
    assign b_left  = message[2*i]   ^ secret_word(secret, 8+2*i);
    assign b_right = message[2*i+1] ^ secret_word(secret, 9+2*i);

    flow_multiply a_multiply (.clk, .left(a_left), .right(a_right), .product(a_out));
    flow_multiply b_multiply (.clk, .left(b_left), .right(b_right), .product(b_out));

    assign a_product[i] = a_out;
    assign b_product[i] = b_out;
  end

  // first round sums, pairs then totals
  logic [31:0] a_pair [2], b_pair [2];
  logic [31:0] a_sum, b_sum;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      a_pair[i] <= a_product[2*i] + a_product[2*i+1];
      b_pair[i] <= b_product[2*i] + b_product[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    a_sum <= a_pair[0] + a_pair[1];
    b_sum <= b_pair[0] + b_pair[1];
  end

  // second round, operands and products registered inside the multipliers
  logic [15:0]  u [4];
  logic [15:0]  left [8], right [8];
  logic [255:0] key;

  assign key = key_pipe[3];

  always_comb begin
    u[0] = a_sum[15:0];
    u[1] = a_sum[31:16];
    u[2] = b_sum[15:0];
    u[3] = b_sum[31:16];
  end

  always_comb begin
    // e
    left[0]  = u[0] ^ secret_word(key, 15);  right[0] = u[1] ^ secret_word(key, 14);
    left[1]  = u[2] ^ secret_word(key, 13);  right[1] = u[3] ^ secret_word(key, 12);
    // f
    left[2]  = u[0] ^ secret_word(key, 11);  right[2] = u[2] ^ secret_word(key, 10);
    left[3]  = u[1] ^ secret_word(key, 9);   right[3] = u[3] ^ secret_word(key, 8);
    // g
    left[4]  = u[0] ^ secret_word(key, 7);   right[4] = u[3] ^ secret_word(key, 6);
    left[5]  = u[1] ^ secret_word(key, 5);   right[5] = u[2] ^ secret_word(key, 4);
    // h
    left[6]  = u[1] ^ secret_word(key, 3);   right[6] = u[0] ^ secret_word(key, 2);
    left[7]  = u[3] ^ secret_word(key, 1);   right[7] = u[2] ^ secret_word(key, 0);
  end

  logic [7:0][31:0] product;

  for (genvar i = 0; i < 8; i++) begin : second_round
    logic [31:0] out;

    flow_multiply multiply (.clk, .left(left[i]), .right(right[i]), .product(out));

    assign product[i] = out;
  end

  // second round sums
  logic [31:0] e_sum, f_sum, g_sum, h_sum;

  always_ff @(posedge clk) begin
    e_sum <= product[0] + product[1];
    f_sum <= product[2] + product[3];
    g_sum <= product[4] + product[5];
    h_sum <= product[6] + product[7];
  end

  // MAC mix
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] mixed;
  // verilator lint_on UNUSEDSIGNAL
  logic [CK_MAC_W-1:0] mac;

  assign mixed = e_sum ^ rotate_left(f_sum, 8) ^ rotate_left(g_sum, 16) ^ rotate_left(h_sum, 24);

  always_ff @(posedge clk)
    mac <= mixed[31:8];

  // compare
  always_ff @(posedge clk)
    out_pass <= selected_pipe[SIDE_STAGES-1] && mac == mac_pipe[SIDE_STAGES-1];

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_cws   = cws_pipe[SIDE_STAGES];
  assign out_ctx   = ctx_pipe[LATENCY-1];

endmodule
