// Self-checking testbench of reset_ctrl
`timescale 1ns / 1ps
module tb_reset_ctrl;

  logic core_clk = 0, clk125 = 0, osc_clk = 0;
  logic pll_locked = 0, card_reset_n = 1;
  logic table_reset_req = 0, core_reset_req = 0, tx_reset_req = 0;
  logic [7:0] rx_reset_req = '0, quarantine = '0;
  logic queue_empty = 1;
  logic core_rst, core_rst_host, table_rst_core, table_rst_sram, osc_rst, power_up_rst;
  logic [7:0] core_rst_port, tx_rst;

  // every copy of a reset must agree
  logic core_all, core_none, tx_all, tx_none;
  assign core_all  = core_rst && core_rst_host && (&core_rst_port);
  assign core_none = !core_rst && !core_rst_host && !(|core_rst_port);
  assign tx_all    = &tx_rst;
  assign tx_none   = !(|tx_rst);
  logic [7:0] rx_rst_req;

  always #6.667 core_clk = !core_clk;
  always #4.0   clk125 = !clk125;
  always #208.3 osc_clk = !osc_clk;

  reset_ctrl dut (.*);

  integer passed = 0, failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  // host pulses: 0 table, 1 core, 2 tx
  task automatic pulse(input integer which);
    @(posedge core_clk);
    case (which)
      0: table_reset_req <= 1'b1;
      1: core_reset_req <= 1'b1;
      default: tx_reset_req <= 1'b1;
    endcase
    @(posedge core_clk);
    {table_reset_req, core_reset_req, tx_reset_req} <= 3'b000;
  endtask

  task automatic pulse_rx(input integer port);
    @(posedge core_clk) rx_reset_req[port] <= 1'b1;
    @(posedge core_clk) rx_reset_req[port] <= 1'b0;
  endtask

  // when the table hold drops, both halves must be in reset and the queue idle
  logic table_hold_prev = 1;
  integer early_release = 0;

  always @(posedge core_clk) begin
    table_hold_prev <= dut.table_hold;
    if (table_hold_prev && !dut.table_hold && !(table_rst_core && table_rst_sram && queue_empty))
      early_release++;
  end

  initial begin
    // power-up: everything held while the PLL is unlocked
    #50;
    check("core reset at power-up", core_all && power_up_rst);
    check("tx reset at power-up", tx_all);
    check("table reset at power-up", table_rst_core && table_rst_sram);
    check("rx reset at power-up", rx_rst_req == 8'hFF);

    pll_locked = 1;
    core_cycles(20);
    check("core released after lock", core_none);
    check("tx released after lock", tx_none);
    check("table released after lock", !table_rst_core && !table_rst_sram);
    check("rx released after lock", rx_rst_req == 8'h00);

    // watchdog domain leaves its power-on reset and stays out
    repeat (20) @(posedge osc_clk);
    check("osc reset released", !osc_rst);

    // each host reset alone
    pulse(1);
    core_cycles(3);
    check("core reset alone", core_all && tx_none && !table_rst_core && rx_rst_req == 0 && !power_up_rst);
    core_cycles(30);
    check("core reset ends", core_none);

    pulse(2);
    core_cycles(3);
    check("tx reset alone", tx_all && core_none && !table_rst_core && rx_rst_req == 0);
    core_cycles(30);
    check("tx reset ends", tx_none);

    pulse_rx(5);
    core_cycles(3);
    check("rx reset of port 5 alone", rx_rst_req == 8'h20 && core_none && tx_none && !table_rst_core);
    core_cycles(30);
    check("rx reset ends", rx_rst_req == 0);

    quarantine = 8'h81;
    core_cycles(2);
    check("quarantine holds rx reset", rx_rst_req == 8'h81);
    quarantine = 8'h00;
    core_cycles(2);
    check("quarantine released", rx_rst_req == 0);

    // table reset is held while the SRAM queue has work
    queue_empty = 0;
    pulse(0);
    core_cycles(3);
    check("table reset both halves", table_rst_core && table_rst_sram && core_none && tx_none);
    core_cycles(60);
    check("table held while queue busy", table_rst_core && table_rst_sram);
    queue_empty = 1;
    core_cycles(30);
    check("table released once queue idle", !table_rst_core && !table_rst_sram);

    // a card reset is a power-up of every group
    card_reset_n = 0;
    core_cycles(5);
    check("card reset asserts all", core_all && power_up_rst && tx_all && table_rst_core && table_rst_sram && rx_rst_req == 8'hFF);
    card_reset_n = 1;
    core_cycles(30);
    check("card reset released", core_none && tx_none && !table_rst_core && rx_rst_req == 0);

    // PLL loss asserts at once, without a clock edge
    pll_locked = 0;
    #1;
    check("lock loss asserts core at once", core_all && table_rst_core);
    pll_locked = 1;
    core_cycles(30);

    check("table never left reset on one side early", early_release == 0);
    check("osc reset never returned", !osc_rst);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
