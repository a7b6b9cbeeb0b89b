// Per-port lane: parser, request queue and hold buffer in core_clk
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module port_lane #(parameter int PORT = 0) (
  input  logic        core_clk, core_rst,
  input  logic        filter_en, table_ready, quarantine,
  input  logic [5:0]  policy,
  output logic [1:0]  port_epoch,
  input  logic        rx_word_valid,  input logic [35:0] rx_word,  output logic rx_word_ready,
  output logic        req_valid,      output logic [ackf_pkg::REQ_W-1:0] req_data, input logic req_ready,
  input  logic        verdict_valid,  input logic [2:0] verdict_port,
  input  logic [7:0]  verdict_handle, input logic verdict_pass,
  output logic        tx_word_valid,  output logic [35:0] tx_word,   input logic [10:0] tx_free,
  output logic [15:0] port_event,
  output logic [10:0] rx_bytes
);

  assign port_epoch    = '0;
  assign rx_word_ready = 1'b0;
  assign req_valid     = 1'b0;
  assign req_data      = '0;
  assign tx_word_valid = 1'b0;
  assign tx_word       = '0;
  assign port_event    = '0;
  assign rx_bytes      = '0;

endmodule
