// Flow table engine
module flow_engine (
  input  logic core_clk, table_rst,
  input  logic [7:0] req_valid, input logic [8*ackf_pkg::REQ_W-1:0] req_data, output logic [7:0] req_ready,
  output logic verdict_valid, output logic [2:0] verdict_port, output logic [7:0] verdict_handle, output logic verdict_pass,
  output logic cmd_valid, input logic cmd_ready, output logic cmd_write,
  output logic [18:0] cmd_addr, output logic [71:0] cmd_wdata, output logic [7:0] cmd_tag, output logic [1:0] cmd_epoch,
  input  logic rsp_valid, input logic [71:0] rsp_data, input logic [7:0] rsp_tag, input logic [1:0] rsp_epoch,
  input  logic [255:0] hash_seed, secret_cur, secret_prev,
  input  logic [15:0] slot_cur, slot_prev, input logic prev_valid,
  input  logic [3:0] server_wscale, input logic [15:0] epoch_period_ms,
  input  logic epoch_run, learn_active, flush_req,
  output logic flush_busy, table_ready,
  output logic [15:0] engine_event
);

  assign req_ready      = '0;
  assign verdict_valid  = 1'b0;
  assign verdict_port   = '0;
  assign verdict_handle = '0;
  assign verdict_pass   = 1'b0;
  assign cmd_valid      = 1'b0;
  assign cmd_write      = 1'b0;
  assign cmd_addr       = '0;
  assign cmd_wdata      = '0;
  assign cmd_tag        = '0;
  assign cmd_epoch      = '0;
  assign flush_busy     = 1'b0;
  assign table_ready    = 1'b0;
  assign engine_event   = '0;

endmodule
