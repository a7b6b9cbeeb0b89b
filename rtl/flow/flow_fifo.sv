// Small synchronous show-ahead FIFO
module flow_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr, read_ptr;

  always_ff @(posedge clk)
    if (push && !full)
      storage[write_ptr] <= push_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push && !full)
        write_ptr <= write_ptr + 1'b1;
      if (pop && !empty)
        read_ptr <= read_ptr + 1'b1;
      count <= count + ($clog2(DEPTH+1))'(push && !full) - ($clog2(DEPTH+1))'(pop && !empty);
    end
  end

  assign head  = storage[read_ptr];
  assign empty = count == '0;
  assign full  = count == ($clog2(DEPTH+1))'(DEPTH);

endmodule
