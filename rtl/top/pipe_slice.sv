// Valid/ready register slice with a skid entry, full throughput
module pipe_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // in_ready comes from a register of its own and the flush input, so neither side sees
  // the other's ready path and the reset reaches reset pins only. The register stays low
  // in reset and for the first cycle after it. A flush empties both entries at the next
  // edge and nothing is taken while it lasts, so a word still on the output in the first
  // cycle of a flush must be refused by the consumer itself. Drive flush from a register
  // beside the slice, because it is logic here.
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             load, take;

  assign in_ready = accept && !flush;
  assign take     = in_valid && in_ready;
  assign load     = out_ready || !out_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      accept     <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      accept     <= 1'b1;
    end else if (load) begin
      out_valid  <= skid_valid || take;
      skid_valid <= 1'b0;
      accept     <= 1'b1;
    end else if (take) begin
      skid_valid <= 1'b1;
      accept     <= 1'b0;
    end else begin
      accept     <= !skid_valid;
    end
  end

  // The skid entry follows the input while the slice accepts, which is only while it
  // is empty, so its enable is one register and not the handshake across the die.
  always_ff @(posedge clk) begin
    if (load)
      out_data <= skid_valid ? skid_data : in_data;
    if (accept)
      skid_data <= in_data;
  end

endmodule
