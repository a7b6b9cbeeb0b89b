# Sign-off records

Each run below used `make crossings`, `make rgmii-budget` and `make floorplan` on a routed seed 1, made with `syn/synth.tcl` and `pnr/nextpnr.sh` in a copy of the named commit. nextpnr-ecp5 0.11.1 reloaded the routed netlist to write the SDF that the checks read. Neither design meets its own clocks (see pnr.md), but their crossings, I/O paths and placement are routed like any others.

## Crossing check self-test

`make signoff-test` places and routes a small three-clock design (`tests/cases/signoff/crossing_top.sv`, the card's PLL settings and crossing library) twice. As written it passes with 16 crossing groups. With one `core_clk` register feeding `clk125` logic directly, which nextpnr reports only as a 1.78 ns `core_clk -> clk125` path and does not check, it fails:

```
FAIL UNSYNCHRONIZED         sram_data_TRELLIS_FF_Q       core_clk       -> clk125           1   1.44 ...
FAIL: core_clk -> clk125 into sram_data_TRELLIS_FF_Q: no listed synchronizer at sram_data_TRELLIS_FF_Q (sram_data[0])
crossings: FAIL, 8 problems
```

It also fails when the report has no `detailed_net_timings` section. `make rgmii-budget` fails on a copy of the constraint file with one RXD pin at LVCMOS33, and `make floorplan` on a truncated SDF.

## Full design, commit b41bc33

All listed crossings were found and nothing unsynchronized. Two kinds of miss:

```
FAIL: reset synchronizer ports[3].mac.tx_fifo.rd_reset: 11.85 ns over its bound of 8.00 ns
FAIL: distributed RAM read in core_clk: 15.90 ns over 13.33 ns at engine.check[0].window.s1_advance_TRELLIS_FF_Q_31/DI
crossings: FAIL, 24 problems
```

The reset misses are branches of the one core reset net into the MACs' `clk125` and RXC reset synchronizers. The distributed RAM path runs from the write clock of `engine.op_table` through its read port, an arc that nextpnr leaves out of its timing. The watchdog period register was first reported as unsynchronized, because synthesis merged it into its comparator and dropped its name; the check now also knows it by its source line.

## Full design, commit f376cec

| Figure | b41bc33 | f376cec |
|---|---|---|
| register inputs compared with nextpnr's arrivals, none earlier | 74,034 | 76,930 |
| worst Gray-pointer path (bound 8 ns) | 1.91 ns | 1.59 ns |
| worst Gray-pointer skew | 1.01 ns | 0.69 ns |
| reset synchronizers over their bound | 23 (up to 11.85 ns) | 14 (up to 10.06 ns) |
| worst distributed RAM path inside `core_clk` (13.33 ns) | 15.90 ns | 11.52 ns |
| receive hold margin before global clock delay, PCLKT / GR_PCLK ports | 0.60 / 0.22 ns | 0.60 / 0.22 ns |
| transmit margin, every port | 0.39 ns | 0.39 ns |
| MISO register to pad | 10.77 ns | 10.11 ns |

The flow engine of f376cec registers the `op_table` read, which removed the distributed RAM miss. The core reset net missed at 14 synchronizers against one destination period. A reset synchronizer needs its assertion only to arrive while the reset is held (at least 16 core cycles), so the bound became four destination periods, and `make crossings` on the same routed f376cec design then passed: 160 crossing groups, every path within its bound. The receive budget passes only at nextpnr's figures, which leave out the global clock network between the DCC and the I/O cells, so it stays open (doc/budgets/rgmii_budget.rst).

Not checked: hold on any crossing (no hold bound applies to a synchronizer), the fast corner (the checks take the largest value of every SDF delay triple), and any seed but 1.
