// Self-checking testbench of pipe_slice: order, no loss, full rate, nothing taken in reset
`timescale 1ns / 1ps
module tb_pipe_slice;

  localparam int WIDTH = 16;

  logic clk = 0, rst = 1;
  logic in_valid = 0, in_ready, out_valid, out_ready = 0;
  logic [WIDTH-1:0] in_data = '0, out_data;

  always #5 clk = !clk;

  pipe_slice #(.WIDTH(WIDTH)) dut (.*);

  integer passed = 0, failed = 0;
  integer sent = 0, received = 0, errors = 0, taken_in_reset = 0;
  integer in_percent = 100, out_percent = 100;
  logic [WIDTH-1:0] next_expected = '0;

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // source and sink, random stalls
  always @(posedge clk) begin
    if (rst && in_valid && in_ready)
      taken_in_reset++;
    if (!rst && in_valid && in_ready) begin
      sent++;
      in_data <= in_data + 1'b1;
    end
    if (!(in_valid && !in_ready) || rst)
      in_valid <= ($urandom % 100) < in_percent;
    out_ready <= ($urandom % 100) < out_percent;
    if (!rst && out_valid && out_ready) begin
      if (out_data !== next_expected) errors++;
      next_expected <= next_expected + 1'b1;
      received++;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    check("nothing taken in reset", taken_in_reset == 0);
    rst <= 1'b0;

    // full rate with no stalls
    repeat (1000) @(posedge clk);
    check("full rate", received > 990);

    in_percent = 60;
    out_percent = 50;
    repeat (20000) @(posedge clk);
    in_percent = 0;
    out_percent = 100;
    repeat (20) @(posedge clk);
    check("order and content", errors == 0);
    check("nothing lost or repeated", sent == received);
    check("stalls exercised", received > 5000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
