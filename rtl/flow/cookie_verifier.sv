// SYN-cookie check of a missed segment
//
// The cookie is the acknowledged number minus one. Its slot bits pick the current
// or the previous secret and slot, and a two-round multiply hash of the client's
// 4-tuple, the slot and the cookie's MSS and scale fields must reproduce its MAC.
// One check enters per cycle and every check takes exactly six cycles.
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
  input  logic              prev_valid,
  output logic              out_valid,
  output logic              out_pass,
  output logic [3:0]        out_cws,
  output logic [CTX_W-1:0]  out_ctx
);

  localparam int LATENCY = 6;

  // secret and slot selection
  logic [31:0]  cookie;
  logic         use_current, use_previous;
  logic [255:0] secret;
  logic [15:0]  slot;
  logic [15:0]  message [8];

  assign cookie       = ack - 32'd1;
  assign use_current  = cookie[CK_SLOT +: 2] == slot_cur[1:0];
  assign use_previous = !use_current && prev_valid && cookie[CK_SLOT +: 2] == slot_prev[1:0];
  assign secret       = use_current ? secret_cur : secret_prev;
  assign slot         = use_current ? slot_cur : slot_prev;

  always_comb begin
    message[0] = src_port;
    message[1] = dst_port;
    message[2] = src_ip[15:0];
    message[3] = src_ip[31:16];
    message[4] = dst_ip[15:0];
    message[5] = dst_ip[31:16];
    message[6] = slot;
    message[7] = {10'd0, cookie[CK_MSS +: 2], cookie[CK_CWS +: 4]};
  end

  // side band through the pipeline
  logic [LATENCY-1:0]    valid_pipe;
  logic [LATENCY-2:0]    selected_pipe;
  logic [CTX_W-1:0]      ctx_pipe  [LATENCY];
  logic [3:0]            cws_pipe  [LATENCY];
  logic [CK_MAC_W-1:0]   mac_pipe  [LATENCY-1];
  logic [255:0]          secret_pipe [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    selected_pipe  <= {selected_pipe[LATENCY-3:0], use_current || use_previous};
    ctx_pipe[0]    <= in_ctx;
    cws_pipe[0]    <= cookie[CK_CWS +: 4];
    mac_pipe[0]    <= cookie[CK_MAC_W-1:0];
    secret_pipe[0] <= secret;
    for (int s = 1; s < LATENCY; s++) begin
      ctx_pipe[s] <= ctx_pipe[s-1];
      cws_pipe[s] <= cws_pipe[s-1];
    end
    for (int s = 1; s < LATENCY-1; s++)
      mac_pipe[s] <= mac_pipe[s-1];
    secret_pipe[1] <= secret_pipe[0];
  end

  function automatic logic [15:0] secret_word(input logic [255:0] key, input int index);
    return key[16*index +: 16];
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // first round operands
  logic [15:0] a_left [4], a_right [4], b_left [4], b_right [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_left[i]  <= message[2*i]   ^ secret_word(secret, 2*i);
      a_right[i] <= message[2*i+1] ^ secret_word(secret, 2*i+1);
      b_left[i]  <= message[2*i]   ^ secret_word(secret, 8+2*i);
      b_right[i] <= message[2*i+1] ^ secret_word(secret, 9+2*i);
    end
  end

  // first round products
  logic [31:0] a_product [4], b_product [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_product[i] <= a_left[i] * a_right[i];
      b_product[i] <= b_left[i] * b_right[i];
    end
  end

  // second round operands
  logic [31:0] a_sum, b_sum;
  logic [15:0] u [4];
  logic [15:0] left [8], right [8];
  logic [255:0] key2;

  assign a_sum = a_product[0] + a_product[1] + a_product[2] + a_product[3];
  assign b_sum = b_product[0] + b_product[1] + b_product[2] + b_product[3];
  assign key2  = secret_pipe[1];

  always_comb begin
    u[0] = a_sum[15:0];
    u[1] = a_sum[31:16];
    u[2] = b_sum[15:0];
    u[3] = b_sum[31:16];
  end

  always_ff @(posedge clk) begin
    // e
    left[0]  <= u[0] ^ secret_word(key2, 15);  right[0] <= u[1] ^ secret_word(key2, 14);
    left[1]  <= u[2] ^ secret_word(key2, 13);  right[1] <= u[3] ^ secret_word(key2, 12);
    // f
    left[2]  <= u[0] ^ secret_word(key2, 11);  right[2] <= u[2] ^ secret_word(key2, 10);
    left[3]  <= u[1] ^ secret_word(key2, 9);   right[3] <= u[3] ^ secret_word(key2, 8);
    // g
    left[4]  <= u[0] ^ secret_word(key2, 7);   right[4] <= u[3] ^ secret_word(key2, 6);
    left[5]  <= u[1] ^ secret_word(key2, 5);   right[5] <= u[2] ^ secret_word(key2, 4);
    // h
    left[6]  <= u[1] ^ secret_word(key2, 3);   right[6] <= u[0] ^ secret_word(key2, 2);
    left[7]  <= u[3] ^ secret_word(key2, 1);   right[7] <= u[2] ^ secret_word(key2, 0);
  end

  // second round products
  logic [31:0] product [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      product[i] <= left[i] * right[i];
  end

  // MAC and compare
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] e_sum, f_sum, g_sum, h_sum, mixed;
  // verilator lint_on UNUSEDSIGNAL
  logic [CK_MAC_W-1:0] mac;

  assign e_sum = product[0] + product[1];
  assign f_sum = product[2] + product[3];
  assign g_sum = product[4] + product[5];
  assign h_sum = product[6] + product[7];
  assign mixed = e_sum ^ rotate_left(f_sum, 8) ^ rotate_left(g_sum, 16) ^ rotate_left(h_sum, 24);

  always_ff @(posedge clk) begin
    mac <= mixed[31:8];
  end

  always_ff @(posedge clk) begin
    out_pass <= selected_pipe[LATENCY-2] && mac == mac_pipe[LATENCY-2];
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_cws   = cws_pipe[LATENCY-1];
  assign out_ctx   = ctx_pipe[LATENCY-1];

endmodule
