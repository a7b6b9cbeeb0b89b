// Unit testbench of link_monitor
`timescale 1ns/1ps

module link_monitor_tb;

  localparam int GOOD_CYCLES = 200;

  logic clk = 1'b0, rst = 1'b1;
  logic link_up = 1'b0, rxc_present = 1'b0;
  logic quarantine, quarantine_event;
  int   events = 0, errors = 0;

  always #6.667 clk = ~clk;

  link_monitor #(.GOOD_CYCLES(GOOD_CYCLES)) dut (.*);

  always @(posedge clk) if (!rst && quarantine_event) events++;

  task automatic expect_state(input string what, input logic want_quarantine, input int want_events);
    if (quarantine !== want_quarantine || events != want_events) begin
      errors++;
      $display("%t FAIL %s: quarantine %b events %0d", $realtime, what, quarantine, events);
    end
  endtask

  int good_start;

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    expect_state("no link at power-up", 1, 0);

    // link comes up, quarantine ends after GOOD_CYCLES
    link_up <= 1'b1;
    rxc_present <= 1'b1;
    repeat (GOOD_CYCLES - 2) @(posedge clk);
    expect_state("still settling", 1, 0);
    repeat (4) @(posedge clk);
    expect_state("settled", 0, 0);

    // a glitch of the receive clock restarts the count
    rxc_present <= 1'b0;
    @(posedge clk);
    rxc_present <= 1'b1;
    repeat (2) @(posedge clk);
    expect_state("clock lost", 1, 1);
    repeat (GOOD_CYCLES / 2) @(posedge clk);
    link_up <= 1'b0;
    @(posedge clk);
    link_up <= 1'b1;
    repeat (GOOD_CYCLES - 2) @(posedge clk);
    expect_state("count restarted by link loss", 1, 1);
    repeat (4) @(posedge clk);
    expect_state("settled again", 0, 1);

    // reset in quarantine-free operation returns to quarantine without an event
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    expect_state("after reset", 1, 1);

    if (errors == 0) $display("PASS link_monitor_tb");
    else $display("FAIL link_monitor_tb: %0d errors", errors);
    $finish;
  end

endmodule
