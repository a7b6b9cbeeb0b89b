// Dual-clock FIFO with Gray-coded pointers and a show-ahead read port. A reset on
// either side resets both, each side releasing its own copy on its own clock, and
// while it is held the writer sees full (wr_free = 0) and the reader sees empty.
// Each side is split into a part beside its user and a part beside the memory,
// joined only by registers, and fetched words wait in a prefetch buffer of PREFETCH
// words beside the reader, which returns a credit for every word it hands out.
// With READ_AHEAD the reader asks for each word a cycle before it takes it, so the
// take and the enables of the prefetch buffer are registers. With REGISTERED_FREE,
// wr_full and wr_free are the write side's own registers. A reset sets full and clears
// free, so after a reset the writer sees room one edge later than without it. With
// READ_RESET_STAGES above zero the read side is cleared on an rd_clk edge by a copy of
// its reset through that many flops, so its outputs never change between edges, and the
// write side stays in reset until that copy has dropped.
`ifdef SYNTHESIS
`define ACKF_FIFO_CELLS
`endif

module async_fifo #(
  parameter int WIDTH           = 36,
  parameter int DEPTH_LOG2      = 10,
  parameter int PREFETCH        = 5,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit READ_AHEAD      = 1'b0,
  parameter bit REGISTERED_FREE = 1'b0,
  parameter int READ_RESET_STAGES = 0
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
  output logic [DEPTH_LOG2:0]   rd_count,
  output logic                  rd_next_valid,
  output logic [WIDTH-1:0]      rd_second,
  output logic                  rd_second_valid
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] DEPTH_COUNT = DEPTH[DEPTH_LOG2:0];
  localparam int CREDIT_W = $clog2(PREFETCH + 1);
  localparam logic [CREDIT_W-1:0] CREDITS = CREDIT_W'(PREFETCH);

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // combined reset, one copy per side
  logic either_rst;
  logic write_rst_in;
  logic wr_side_rst;
  logic rd_side_rst;
  // verilator lint_off SYNCASYNCNET
  logic rd_async_rst;
  // verilator lint_on SYNCASYNCNET
  logic rd_sync_rst;

  assign either_rst = wr_rst | rd_rst;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(write_rst_in), .rst_out(wr_side_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(either_rst), .rst_out(rd_side_rst));

  // Read-side reset, at once or on the clock edge. The registered copy clears the read
  // side some edges after the write side, so the write side is held until the copy
  // drops. Otherwise a writer released early would sample the reader's pointer from
  // before the clear, and then its jump back to zero.
  if (READ_RESET_STAGES > 0) begin : sync_read_reset
    sync_bits #(.WIDTH(1), .STAGES(READ_RESET_STAGES)) read_clear_sync (
      .clk(rd_clk), .d(rd_side_rst), .q(rd_sync_rst)
    );

    assign rd_async_rst = 1'b0;
    assign write_rst_in = either_rst | rd_sync_rst;
  end else begin : async_read_reset
    assign rd_async_rst = rd_side_rst;
    assign rd_sync_rst  = 1'b0;
    assign write_rst_in = either_rst;
  end

  // write side
  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_ptr_next;
  logic [DEPTH_LOG2:0] wr_ptr_after;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_meta;
  logic [DEPTH_LOG2:0] rd_gray_sync;
  logic [DEPTH_LOG2:0] read_limit;
  logic [DEPTH_LOG2:0] free_if_idle, free_if_write, free_after_write;
  logic [DEPTH_LOG2:0] free_count;
  logic                full_flag;
  logic                wr_accept;

  // Full and free are registered and worked out for both outcomes of this cycle's
  // write, each from registers through one carry chain, so the write enable only
  // meets the last LUT. The read pointer they use is a cycle old, which only
  // understates the room. read_limit is that pointer plus the depth, which only flips
  // its top bit.
  assign free_if_idle     = read_limit - wr_ptr;
  assign free_if_write    = read_limit - wr_ptr_next;
  assign free_after_write = read_limit - wr_ptr_after;

  // Every register that wr_accept reaches is held by wr_side_rst, so it leaves the
  // reset out.
  assign wr_accept = wr_en & ~full_flag;

  if (REGISTERED_FREE) begin : registered_free
    assign wr_full = full_flag;
    assign wr_free = free_count;
  end else begin : gated_free
    assign wr_full = wr_side_rst | full_flag;
    assign wr_free = wr_side_rst ? '0 : free_count;
  end

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_ptr       <= '0;
      wr_ptr_next  <= (DEPTH_LOG2+1)'(1);
      wr_ptr_after <= (DEPTH_LOG2+1)'(2);
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      read_limit   <= DEPTH_COUNT;
      full_flag    <= REGISTERED_FREE;
      free_count   <= REGISTERED_FREE ? '0 : DEPTH_COUNT;
    end else begin
      free_count <= wr_accept ? free_if_write : free_if_idle;

      // The room never exceeds the depth, so the room less one has its top bit set
      // only when there is no room. That bit is a carry chain's last sum, where a test
      // for zero would add two LUTs behind the chain.
      full_flag <= wr_accept ? free_after_write[DEPTH_LOG2] : free_if_write[DEPTH_LOG2];

      if (wr_accept) begin
        wr_ptr       <= wr_ptr_next;
        wr_ptr_next  <= wr_ptr_after;
        wr_ptr_after <= wr_ptr_after + 1'b1;
      end
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      read_limit   <= from_gray(rd_gray_sync) ^ DEPTH_COUNT;
    end
  end

  // Store stage beside the memory. The word is written a cycle after it is
  // accepted, and the Gray pointer that tells the reader about it moves on that
  // same edge, so the reader never sees a pointer ahead of the memory.
  logic                  store_en;
  logic [DEPTH_LOG2-1:0] store_addr;
  logic [WIDTH-1:0]      store_data;

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      store_en <= 1'b0;
      wr_gray  <= '0;
    end else begin
      store_en <= wr_accept;
      wr_gray  <= to_gray(wr_ptr);
    end
  end

  always_ff @(posedge wr_clk) begin
    store_addr <= wr_ptr[DEPTH_LOG2-1:0];
    store_data <= wr_data;
  end

  // Read side beside the memory. A word is fetched only against a credit, so every
  // word in flight has a place in the prefetch buffer. The memory output goes
  // through one more register here, because a block RAM's clock-to-out leaves too
  // little of a 125 MHz cycle for a long route.
  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_ptr_next;
  logic [DEPTH_LOG2:0] wr_gray_meta;
  logic [DEPTH_LOG2:0] wr_gray_sync;
  logic [DEPTH_LOG2:0] wr_ptr_seen;
  logic [CREDIT_W-1:0] credit;
  logic                credit_return;
  logic                fetch;
  logic                fetched;
  logic                deliver_valid;
  logic [WIDTH-1:0]    deliver_word;

  assign fetch = (wr_ptr_seen != rd_ptr) & (credit != '0);

  always_ff @(posedge rd_clk or posedge rd_async_rst) begin
    if (rd_async_rst) begin
      rd_ptr        <= '0;
      rd_ptr_next   <= {{DEPTH_LOG2{1'b0}}, 1'b1};
      rd_gray       <= '0;
      wr_gray_meta  <= '0;
      wr_gray_sync  <= '0;
      wr_ptr_seen   <= '0;
      credit        <= CREDITS;
      fetched       <= 1'b0;
      deliver_valid <= 1'b0;
    end else if (rd_sync_rst) begin
      rd_ptr        <= '0;
      rd_ptr_next   <= {{DEPTH_LOG2{1'b0}}, 1'b1};
      rd_gray       <= '0;
      wr_gray_meta  <= '0;
      wr_gray_sync  <= '0;
      wr_ptr_seen   <= '0;
      credit        <= CREDITS;
      fetched       <= 1'b0;
      deliver_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_next <= rd_ptr_next + 1'b1;
        rd_gray     <= to_gray(rd_ptr_next);
      end
      credit        <= credit - CREDIT_W'(fetch) + CREDIT_W'(credit_return);
      fetched       <= fetch;
      deliver_valid <= fetched;
      wr_gray_meta  <= wr_gray;
      wr_gray_sync  <= wr_gray_meta;
      wr_ptr_seen   <= from_gray(wr_gray_sync);
    end
  end

  // Simulation uses the inferred memory unless the cell model is compiled in.
`ifdef ACKF_FIFO_CELLS
  localparam bit CELLS_BUILT = 1'b1;
`else
  localparam bit CELLS_BUILT = 1'b0;
`endif
  localparam bit CELLS = OUTPUT_REGISTER && CELLS_BUILT;

  // inferred memory, removed by synthesis when the cells below are used
  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] memory_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] memory_output;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge wr_clk)
    if (store_en && !CELLS) mem[store_addr] <= store_data;

  always_ff @(posedge rd_clk) begin
    if (fetch && !CELLS) memory_word <= mem[rd_ptr[DEPTH_LOG2-1:0]];
    memory_output <= memory_word;
  end

  if (CELLS) begin : cells
`ifdef ACKF_FIFO_CELLS
    // Synthesis does not infer the block RAM's own output register, whose
    // clock-to-out is 0.84 ns against 5.05 ns without it, so the memory is built
    // from 1024 x 18 cells here with REGMODE_B set to OUTREG.
    localparam int SLICES = (WIDTH + 17) / 18;

    logic [18*SLICES-1:0] write_word, read_word;
    logic [13:0]          write_address, read_address;

    assign write_word    = (18*SLICES)'(store_data);
    assign write_address = {10'(store_addr), 4'b0011};
    assign read_address  = {10'(rd_ptr[DEPTH_LOG2-1:0]), 4'b0000};
    assign deliver_word  = read_word[WIDTH-1:0];

    for (genvar slice = 0; slice < SLICES; slice++) begin : slices
      logic [17:0] din, dout;
      logic [13:0] wa, ra;
      // verilator lint_off UNUSEDSIGNAL
      logic [17:0] port_a_out;
      // verilator lint_on UNUSEDSIGNAL

      assign din  = write_word[18*slice +: 18];
      assign wa   = write_address;
      assign ra   = read_address;
      assign read_word[18*slice +: 18] = dout;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("AUTO")
      ) memory (
        .CLKA(wr_clk), .CEA(store_en), .WEA(store_en), .OCEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wa[13]), .ADA12(wa[12]), .ADA11(wa[11]), .ADA10(wa[10]), .ADA9(wa[9]),
        .ADA8(wa[8]), .ADA7(wa[7]), .ADA6(wa[6]), .ADA5(wa[5]), .ADA4(wa[4]),
        .ADA3(wa[3]), .ADA2(wa[2]), .ADA1(wa[1]), .ADA0(wa[0]),
        .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]),
        .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]),
        .DIA7(din[7]), .DIA6(din[6]), .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]),
        .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
        .DOA17(port_a_out[17]), .DOA16(port_a_out[16]), .DOA15(port_a_out[15]),
        .DOA14(port_a_out[14]), .DOA13(port_a_out[13]), .DOA12(port_a_out[12]),
        .DOA11(port_a_out[11]), .DOA10(port_a_out[10]), .DOA9(port_a_out[9]),
        .DOA8(port_a_out[8]), .DOA7(port_a_out[7]), .DOA6(port_a_out[6]), .DOA5(port_a_out[5]),
        .DOA4(port_a_out[4]), .DOA3(port_a_out[3]), .DOA2(port_a_out[2]), .DOA1(port_a_out[1]),
        .DOA0(port_a_out[0]),
        .CLKB(rd_clk), .CEB(fetch), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(ra[13]), .ADB12(ra[12]), .ADB11(ra[11]), .ADB10(ra[10]), .ADB9(ra[9]),
        .ADB8(ra[8]), .ADB7(ra[7]), .ADB6(ra[6]), .ADB5(ra[5]), .ADB4(ra[4]),
        .ADB3(ra[3]), .ADB2(ra[2]), .ADB1(ra[1]), .ADB0(ra[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]),
        .DOB13(dout[13]), .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]),
        .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]), .DOB5(dout[5]),
        .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
      );
    end
`endif
  end else begin : inferred
    assign deliver_word = memory_output;
  end

  // Prefetch buffer beside the reader, a collapsing queue whose entry 0 is the head.
  // The reader's enable stays inside this group of registers.
  localparam int FILL_W = $clog2(PREFETCH + 1);

  logic [WIDTH-1:0]    head_word;
  logic [FILL_W-1:0]   fill;
  logic [FILL_W-1:0]   fill_after_pop;
  logic [FILL_W-1:0]   fill_next;
  logic                head_valid;
  logic                take;
  logic [DEPTH_LOG2:0] written_seen;
  logic [DEPTH_LOG2:0] taken_count;

  assign fill_after_pop  = fill - FILL_W'(take);
  assign fill_next       = fill_after_pop + FILL_W'(deliver_valid);
  assign rd_next_valid   = fill_after_pop != '0 || deliver_valid;
  assign rd_data         = head_word;
  assign rd_empty        = ~head_valid;

  always_ff @(posedge rd_clk or posedge rd_async_rst) begin
    if (rd_async_rst) begin
      fill            <= '0;
      head_valid      <= 1'b0;
      rd_second_valid <= 1'b0;
      credit_return   <= 1'b0;
      written_seen    <= '0;
      taken_count     <= '0;
      rd_count        <= '0;
    end else if (rd_sync_rst) begin
      fill            <= '0;
      head_valid      <= 1'b0;
      rd_second_valid <= 1'b0;
      credit_return   <= 1'b0;
      written_seen    <= '0;
      taken_count     <= '0;
      rd_count        <= '0;
    end else begin
      fill            <= fill_next;
      head_valid      <= rd_next_valid;
      rd_second_valid <= fill_next > FILL_W'(1);
      credit_return   <= take;
      written_seen    <= wr_ptr_seen;
      if (take) taken_count <= taken_count + 1'b1;
      // Two registers behind the write pointer as seen here and a cycle behind
      // the reader, so it can still hold a word taken in the last cycle. It only
      // paces readers.
      rd_count <= written_seen - taken_count;
    end
  end

  if (READ_AHEAD) begin : ahead
    // rd_en asks for the head of the next cycle, which rd_next_valid says is there.
    // Each group of up to 36 bits has its own copy of every entry's enable and
    // select, so no enable net is loaded with more than one group. The keep stops
    // synthesis from merging the copies, which see the same inputs.
    localparam int GROUP  = 36;
    localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

    logic take_next;

    always_ff @(posedge rd_clk or posedge rd_async_rst) begin
      if (rd_async_rst)     take_next <= 1'b0;
      else if (rd_sync_rst) take_next <= 1'b0;
      else                  take_next <= rd_en;
    end

    assign take = take_next;

    for (genvar g = 0; g < GROUPS; g++) begin : groups
      localparam int LOW  = g * GROUP;
      localparam int BITS = WIDTH - LOW < GROUP ? WIDTH - LOW : GROUP;

      logic [BITS-1:0]     part [PREFETCH];
      logic [PREFETCH-1:0] enable;
      logic [PREFETCH-1:0] shift;

      (* keep *)
      always_ff @(posedge rd_clk or posedge rd_async_rst) begin
        if (rd_async_rst) begin
          enable <= '0;
          shift  <= '0;
        end else if (rd_sync_rst) begin
          enable <= '0;
          shift  <= '0;
        end else begin
          for (int i = 0; i < PREFETCH; i++) begin
            enable[i] <= rd_en || (fetched && fill_next == FILL_W'(i));
            shift[i]  <= rd_en && !(fetched && fill_next == FILL_W'(i + 1));
          end
        end
      end

      for (genvar i = 0; i < PREFETCH; i++) begin : slots
        always_ff @(posedge rd_clk)
          if (enable[i]) part[i] <= shift[i] ? part[(i + 1) % PREFETCH] : deliver_word[LOW +: BITS];
      end

      assign head_word[LOW +: BITS] = part[0];
      assign rd_second[LOW +: BITS] = part[1 % PREFETCH];
    end
  end else begin : direct
    logic [WIDTH-1:0] entry [PREFETCH];

    assign take      = rd_en & head_valid;
    assign head_word = entry[0];
    assign rd_second = entry[1 % PREFETCH];

    // The reader's enable meets one LUT in front of each entry: it either shifts the
    // next entry down or lets the delivered word in, and a hold is the clock enable.
    for (genvar i = 0; i < PREFETCH; i++) begin : slots
      logic load_if_taken, load_if_kept;

      assign load_if_taken = deliver_valid && FILL_W'(i + 1) == fill;
      assign load_if_kept  = deliver_valid && FILL_W'(i) == fill;

      always_ff @(posedge rd_clk)
        if (take || load_if_kept)
          entry[i] <= take && !load_if_taken ? entry[(i + 1) % PREFETCH] : deliver_word;
    end
  end

`ifdef ACKF_ASSERT
  always @(posedge rd_clk) begin
    if (deliver_valid && fill_after_pop == FILL_W'(PREFETCH))
      assert (0) else $error("async_fifo: word delivered to a full prefetch buffer");
    if (READ_AHEAD && take && !head_valid)
      assert (0) else $error("async_fifo: word taken from an empty head");
  end
`endif

endmodule
