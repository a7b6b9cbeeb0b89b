// Dual-clock FIFO with Gray-coded pointers and a show-ahead read port.
// A reset on either side resets both sides: each side holds its own copy of the
// combined reset, asserted at once and released on its own clock, so the two
// pointer sets always restart together and the stored words are discarded.
// While that copy is asserted the writer sees full (wr_free = 0) and the reader
// sees empty. The memory output register and the head register each hold a
// word, so two words can be held beyond the memory depth.
module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 10
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] DEPTH_COUNT = DEPTH[DEPTH_LOG2:0];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  // combined reset, one copy per side
  logic either_rst;
  logic wr_side_rst;
  logic rd_side_rst;

  assign either_rst = wr_rst | rd_rst;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(either_rst), .rst_out(wr_side_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(either_rst), .rst_out(rd_side_rst));

  // write side
  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_meta;
  logic [DEPTH_LOG2:0] rd_gray_sync;
  logic [DEPTH_LOG2:0] rd_ptr_seen;
  logic [DEPTH_LOG2:0] wr_ptr_next;
  logic [DEPTH_LOG2:0] read_limit;
  logic [DEPTH_LOG2:0] free_if_idle, free_if_write;
  logic [DEPTH_LOG2:0] free_count;
  logic                full_flag;
  logic                wr_accept;

  // Full and free are registered and worked out for both outcomes of this cycle's
  // write, each from registers through one subtraction, so the write enable only
  // meets a mux. The read pointer they use is a cycle old, which only understates
  // the room. Adding the depth to a pointer only flips its top bit.
  assign read_limit    = {~rd_ptr_seen[DEPTH_LOG2], rd_ptr_seen[DEPTH_LOG2-1:0]};
  assign free_if_idle  = read_limit - wr_ptr;
  assign free_if_write = read_limit - wr_ptr_next;
  assign wr_full   = wr_side_rst | full_flag;
  assign wr_free   = wr_side_rst ? '0 : free_count;
  assign wr_accept = wr_en & ~wr_full;

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_ptr       <= '0;
      wr_ptr_next  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_ptr_seen  <= '0;
      full_flag    <= 1'b0;
      free_count   <= DEPTH_COUNT;
    end else begin
      free_count <= wr_accept ? free_if_write : free_if_idle;
      full_flag  <= wr_accept ? free_if_write == '0 : free_if_idle == '0;
      if (wr_accept) begin
        wr_ptr      <= wr_ptr_next;
        wr_ptr_next <= wr_ptr_next + 1'b1;
        wr_gray     <= to_gray(wr_ptr_next);
      end
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_ptr_seen  <= from_gray(rd_gray_sync);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // Read side. The memory's own output register feeds a fabric register that
  // holds the head word, because a block RAM's clock-to-out leaves too little of
  // a 125 MHz cycle for the reader's logic.
  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_ptr_next;
  logic [DEPTH_LOG2:0] wr_gray_meta;
  logic [DEPTH_LOG2:0] wr_gray_sync;
  logic [DEPTH_LOG2:0] wr_ptr_seen;
  logic [WIDTH-1:0]    memory_word;
  logic                memory_valid;
  logic                head_valid;
  logic                advance;
  logic                fetch;

  assign advance  = memory_valid & (~head_valid | rd_en);
  assign fetch    = (wr_ptr_seen != rd_ptr) & (~memory_valid | advance);
  assign rd_empty = ~head_valid;

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_ptr       <= '0;
      rd_ptr_next  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
      rd_gray      <= '0;
      memory_valid <= 1'b0;
      head_valid   <= 1'b0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_ptr_seen  <= '0;
      rd_count     <= '0;
    end else begin
      // the count is registered, so it is one cycle old; it only paces readers
      rd_count <= wr_ptr_seen - rd_ptr + {{DEPTH_LOG2{1'b0}}, memory_valid}
                  + {{DEPTH_LOG2{1'b0}}, head_valid};
      if (fetch) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_next <= rd_ptr_next + 1'b1;
        rd_gray     <= to_gray(rd_ptr_next);
      end
      if (fetch)        memory_valid <= 1'b1;
      else if (advance) memory_valid <= 1'b0;
      if (advance)      head_valid <= 1'b1;
      else if (rd_en)   head_valid <= 1'b0;
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_ptr_seen  <= from_gray(wr_gray_sync);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch)   memory_word <= mem[rd_ptr[DEPTH_LOG2-1:0]];
    if (advance) rd_data <= memory_word;
  end

endmodule
