// One RGMII transmit port whose output cells are fed from clk125 registers, for make tx-registers-test
module tx_registers_top (
  input  logic       clk125,
  input  logic       reset_request,
  input  logic       frame_valid,
  input  logic       frame_abort,
  input  logic [7:0] frame_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // reset synchronizer
  logic [2:0] reset_stages;
  always_ff @(posedge clk125 or posedge reset_request)
    if (reset_request) reset_stages <= '1;
    else               reset_stages <= {reset_stages[1:0], 1'b0};

  logic tx_reset;
  assign tx_reset = reset_stages[2];

  // inputs and the reset, sampled once
  logic valid_sample, abort_sample, reset_seen;
  always_ff @(posedge clk125) begin
    valid_sample <= frame_valid;
    abort_sample <= frame_abort;
    reset_seen   <= tx_reset;
  end

  // data
  logic [7:0] data_out;
  always_ff @(posedge clk125 or posedge tx_reset)
    if (tx_reset) data_out <= '0;
    else          data_out <= frame_data;

  // control: one error byte ends a cut frame
  logic line_en, line_err, line_fall;
  logic cut, next_en, next_err;
  assign cut      = reset_seen | abort_sample;
  assign next_err = cut & line_en & ~line_err;
  assign next_en  = cut ? next_err : valid_sample;

  always_ff @(posedge clk125) begin
    line_en   <= next_en;
    line_err  <= next_err;
    line_fall <= next_en ^ next_err;
  end

  // output cells
  ODDRX1F clock_out (.D0(1'b1), .D1(1'b0), .SCLK(clk125), .RST(1'b0), .Q(rgmii_txc));
  ODDRX1F control_out (.D0(line_en), .D1(line_fall), .SCLK(clk125), .RST(1'b0), .Q(rgmii_tx_ctl));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_pins
    ODDRX1F drive (.D0(data_out[bit_index]), .D1(data_out[bit_index + 4]), .SCLK(clk125), .RST(1'b0),
                   .Q(rgmii_txd[bit_index]));
  end

endmodule
