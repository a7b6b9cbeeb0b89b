// Self-checking testbench of async_fifo on two unrelated clocks
`timescale 1ns/1ps
module tb_async_fifo;

  parameter int  DEPTH_LOG2 = 4;
  parameter real WR_PERIOD  = 7.0;
  parameter real RD_PERIOD  = 11.3;
  parameter int  SEED       = 1;
  parameter int  CYCLES     = 200000;
  parameter int  PREFETCH   = 5;
  parameter bit  OUTPUT_REGISTER = 1'b0;
  parameter bit  READ_AHEAD = 1'b0;
  parameter bit  REGISTERED_FREE = 1'b0;
  parameter int  READ_RESET_STAGES = 0;

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int WIDTH = 36;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_en = 0, rd_en = 0;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_full, rd_empty;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_free, rd_count;
  logic rd_next_valid, rd_second_valid;
  logic [WIDTH-1:0] rd_second;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .PREFETCH(PREFETCH),
               .OUTPUT_REGISTER(OUTPUT_REGISTER), .READ_AHEAD(READ_AHEAD),
               .REGISTERED_FREE(REGISTERED_FREE), .READ_RESET_STAGES(READ_RESET_STAGES)) dut (.*);

  always #(WR_PERIOD / 2) wr_clk = ~wr_clk;
  always #(RD_PERIOD / 2) rd_clk = ~rd_clk;

  // scoreboard
  logic [WIDTH-1:0] expected [$];
  int errors = 0;
  int written = 0, read = 0, full_cycles = 0, empty_cycles = 0;
  int wr_resets = 0, rd_resets = 0, first_writes = 0, first_reads = 0;
  int seed = SEED;

  // traffic mode: 0 balanced, 1 reader slow, 2 writer slow
  int mode = 0;
  int wr_percent = 50, rd_percent = 50;
  logic write_after_reset = 0, read_after_reset = 0;
  logic stop_writing = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // A reset that rises on the same edge as the checking clock is judged from the next
  // edge on, because the order of the two events within one time step is free.
  logic either_rst;
  logic held_in_reset;
  logic asked = 1'b0;
  logic second_valid_last = 1'b0;

  assign either_rst = wr_rst || rd_rst;
  assign #0.5 held_in_reset = either_rst;

  // With READ_RESET_STAGES n the reader is cleared on the edge n + 1 after a reset
  // rises and may take words from before the reset until then, so it is judged as in
  // reset up to that edge and as held empty from the next one. The count starts with
  // the delayed copy, so an edge that meets the rising reset is never counted.
  localparam bit SYNC_READ_RESET = READ_RESET_STAGES > 0;
  localparam int CLEAR_EDGE      = READ_RESET_STAGES + 1;

  int reset_age = CLEAR_EDGE;
  logic read_in_reset;
  logic reader_held;

  always @(posedge held_in_reset) reset_age = 0;

  assign read_in_reset = either_rst || (SYNC_READ_RESET && reset_age < CLEAR_EDGE);
  assign reader_held   = held_in_reset && (!SYNC_READ_RESET || reset_age >= CLEAR_EDGE);

  // Every read output is a register, or logic of registers with READ_AHEAD, so with
  // a synchronous read reset it may change only in the time step of a rising rd_clk edge.
  realtime rd_edge_time = -1.0;
  int between_edges = 0;

  always @(posedge rd_clk) rd_edge_time = $realtime;

  always @(rd_empty, rd_count, rd_second_valid, rd_data, rd_second) begin
    if (SYNC_READ_RESET && rd_edge_time >= 0.0 && $realtime != rd_edge_time) begin
      between_edges++;
      fail("read output changed between rd_clk edges");
    end
  end

  always @(rd_next_valid) begin
    if (SYNC_READ_RESET && READ_AHEAD && rd_edge_time >= 0.0 && $realtime != rd_edge_time) begin
      between_edges++;
      fail("rd_next_valid changed between rd_clk edges");
    end
  end

  // Reset assertion flushes the model and cancels a take that was asked for.
  always @(posedge wr_rst or posedge rd_rst) begin
    expected.delete();
    asked = 1'b0;
    second_valid_last = 1'b0;
    write_after_reset = 1;
    read_after_reset  = 1;
  end

  // write side
  always @(posedge wr_clk) begin
    if (either_rst) begin
      if (held_in_reset && (!wr_full || wr_free != 0)) fail("writer not held full during reset");
    end else begin
      if (wr_full) full_cycles++;
      if (int'(wr_free) + expected.size() > DEPTH + PREFETCH)
        fail($sformatf("wr_free %0d overstates room, %0d stored", wr_free, expected.size()));
      if (wr_en && !wr_full) begin
        expected.push_back(wr_data);
        written++;
        if (write_after_reset) begin
          first_writes++;
          write_after_reset = 0;
        end
      end
    end
    #1;
    wr_en   <= write_after_reset || (!stop_writing && ($urandom(seed) % 100 < wr_percent));
    wr_data <= {$urandom(seed), $urandom(seed)};
  end

  // Read side. With READ_AHEAD a word is taken in the cycle after rd_en asked for it,
  // and rd_en asks only when rd_next_valid shows a head for that cycle.
  logic read_last = 1'b0, empty_last = 1'b1;
  logic taking;
  logic [WIDTH-1:0] second_last;

  assign taking = READ_AHEAD ? asked : rd_en && !rd_empty;

  always @(posedge rd_clk) begin
    read_last  <= taking && !read_in_reset;
    empty_last <= rd_empty;
    asked      <= rd_en && !read_in_reset;
    second_valid_last <= rd_second_valid && !read_in_reset;
    second_last       <= rd_second;
    if (reset_age < CLEAR_EDGE) reset_age <= reset_age + 1;
  end

  always @(posedge rd_clk) begin
    if (read_in_reset) begin
      if (reader_held && (!rd_empty || rd_count != 0)) fail("reader not held empty during reset");
    end else begin
      if (rd_empty) empty_cycles++;
      // rd_count is registered, so it may still hold a word read in the last cycle
      // and may not yet show a head that has just become valid
      if (int'(rd_count) > expected.size() + (read_last ? 1 : 0))
        fail($sformatf("rd_count %0d overstates, %0d stored", rd_count, expected.size()));
      if (!rd_empty && !empty_last && rd_count == 0) fail("head valid with rd_count 0");
      if (READ_AHEAD && taking && rd_empty) fail("word taken from an empty head");
      if (rd_second_valid && (expected.size() < 2 || rd_second !== expected[1]))
        fail("second word differs from the model");
      if (read_last && second_valid_last && (rd_empty || rd_data !== second_last))
        fail("head after a take is not the second word seen before it");
      if (taking) begin
        if (expected.size() == 0) fail("read from a FIFO the model holds empty");
        else begin
          if ($isunknown(rd_data) || rd_data !== expected[0])
            fail($sformatf("read %h, expected %h", rd_data, expected[0]));
          void'(expected.pop_front());
        end
        read++;
        if (read_after_reset) begin
          first_reads++;
          read_after_reset = 0;
        end
      end
    end
    #1;
    if (READ_AHEAD)
      rd_en <= rd_next_valid && (read_after_reset || ($urandom(seed) % 100 < rd_percent));
    else
      rd_en <= read_after_reset || ($urandom(seed) % 100 < rd_percent);
  end

  localparam int STREAM_CYCLES = 4000;
  int  stream_start, stream_reads;
  real stream_floor;

  function automatic real min3(input real a, input real b, input real c);
    real m;
    m = a < b ? a : b;
    return m < c ? m : c;
  endfunction

  // scenario
  initial begin
    void'($urandom(seed));
    repeat (5) @(posedge wr_clk);
    #1 wr_rst = 0;
    repeat (3) @(posedge rd_clk);
    #1 rd_rst = 0;

    for (int step = 0; step < CYCLES / 500; step++) begin
      mode = $urandom(seed) % 3;
      case (mode)
        0: begin wr_percent = 50; rd_percent = 50; end
        1: begin wr_percent = 90; rd_percent = 10; end
        default: begin wr_percent = 10; rd_percent = 90; end
      endcase
      repeat (500) @(posedge wr_clk);

      // one side reset alone, in mid-traffic
      if ($urandom(seed) % 4 == 0) begin
        if ($urandom(seed) % 2 == 0) begin
          @(posedge wr_clk); #1 wr_rst = 1; wr_resets++;
          repeat (1 + $urandom(seed) % 4) @(posedge wr_clk);
          #1 wr_rst = 0;
        end else begin
          @(posedge rd_clk); #1 rd_rst = 1; rd_resets++;
          repeat (1 + $urandom(seed) % 4) @(posedge rd_clk);
          #1 rd_rst = 0;
        end
      end
    end

    // Streaming rate with both sides always ready. A credit takes five read cycles to
    // come back to the memory, so PREFETCH words carry PREFETCH / 5 words per cycle.
    wr_percent = 100;
    rd_percent = 100;
    repeat (200) @(posedge rd_clk);
    stream_start = read;
    repeat (STREAM_CYCLES) @(posedge rd_clk);
    stream_reads = read - stream_start;
    stream_floor = 0.97 * STREAM_CYCLES * min3(1.0, RD_PERIOD / WR_PERIOD, PREFETCH / 5.0);
    if (stream_reads < stream_floor)
      fail($sformatf("streaming read %0d words in %0d cycles, under %0.0f", stream_reads,
                     STREAM_CYCLES, stream_floor));

    // drain
    stop_writing = 1;
    rd_percent = 100;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (expected.size() != 0) fail($sformatf("%0d words never came out", expected.size()));
    if (!rd_empty) fail("not empty after drain");
    if (full_cycles == 0) fail("full never reached");
    if (wr_resets == 0 || rd_resets == 0) fail("a reset kind never exercised");
    if (first_writes != wr_resets + rd_resets) fail("missed a first-cycle write after reset");
    if (first_reads == 0) fail("no first-cycle read after reset");

    if (SYNC_READ_RESET) $display("read outputs changed between rd_clk edges %0d times", between_edges);
    $display("streaming %0d reads in %0d read cycles", stream_reads, STREAM_CYCLES);
    $display("written %0d read %0d full_cycles %0d empty_cycles %0d wr_resets %0d rd_resets %0d first_writes %0d first_reads %0d",
             written, read, full_cycles, empty_cycles, wr_resets, rd_resets, first_writes, first_reads);
    if (errors == 0) $display("PASS tb_async_fifo");
    else $display("FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
