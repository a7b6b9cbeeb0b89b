// Lead flow blocks side by side, for comparison with the model
module rtl_check
  import ackf_pkg::*;
(
  input  logic clk, rst,
  input  logic [95:0] key, input logic [255:0] seed,
  output logic [16:0] b0, b1, output logic [20:0] tag,
  input  logic [71:0] entry, input logic dir, input logic [31:0] seq, ack,
  input  logic [15:0] len, win, input logic [7:0] flags, input logic [3:0] server_wscale,
  input  logic [1:0] epoch, input logic [20:0] wtag, input logic [3:0] cookie_cws,
  output logic pass, output logic [71:0] updated, fresh,
  input  logic in_valid, input logic [31:0] src_ip, dst_ip, input logic [15:0] src_port, dst_port,
  input  logic [31:0] cack, input logic [7:0] in_ctx, input logic [255:0] secret_cur, secret_prev,
  input  logic [15:0] slot_cur, slot_prev, input logic cur_valid, prev_valid,
  output logic out_valid, out_pass, output logic [3:0] out_cws, output logic [7:0] out_ctx
);
  flow_hash hash (.clk, .key, .seed, .b0, .b1, .tag);
  window_check check (.clk, .entry, .dir, .seq, .ack, .len, .win, .flags, .server_wscale, .epoch,
                      .tag(wtag), .cookie_cws, .pass, .updated, .fresh);
  cookie_verifier #(.CTX_W(8)) verifier (.clk, .rst, .in_valid, .src_ip, .dst_ip, .src_port, .dst_port,
                      .ack(cack), .in_ctx, .secret_cur, .secret_prev, .slot_cur, .slot_prev, .cur_valid, .prev_valid,
                      .out_valid, .out_pass, .out_cws, .out_ctx);
endmodule
