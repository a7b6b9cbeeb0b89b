# Gate-level smoke run

`make tb-gate` synthesizes `ackf_top` with the production steps (link-good time
set to 1500 cycles), retypes the I/O buffers to the testbench's BB model and
simulates the netlist in Verilator with Yosys's installed ECP5 cell library for the
fabric cells and the testbench's own models for the I/O, clock and multiplier
cells. The run below is from commit 83aecfb with the RTL of the work tree at that
time. The netlist has 69,640 cells (28,634 LUT4, 31,926 TRELLIS_FF, 134 DP16KD,
24 MULT18X18D, 74 BB).

| Step | Figure |
|---|---|
| Yosys synthesis and netlist | about 5 min |
| Verilator build of the netlist, two jobs | about 35 min |
| smoke case, 3.25 ms simulated | 153 s (47 s per simulated ms) |

The smoke case fails: 1 passed, 1 failed.

| Phase | Result |
|---|---|
| bring-up: PLL lock, ID register, table ready, every port out of quarantine | pass |
| smoke-relays: relays energized, dropped 1.3 ms after the last watchdog write | pass |
| smoke-traffic | fail, 69 failures |

In the traffic phase every frame that leaves is one byte longer than the frame
received (65 bytes for a 64-byte SYN, on all eight ports), so none matches, and no
lookup frame leaves at all. The SRAM model saw no read and no write, so no insert
reached the table: the handshake ACKs were dropped after their cookie check.
The same frames pass in the RTL simulation with the same primitive models, so the
difference lies in the netlist or in the models only the netlist uses. The first
suspects are the testbench's own MULT18X18D model (a wrong product would fail
every cookie check), the power-up values of the library's TRELLIS_FF and DP16KD
against the RTL's, and the transmit path for the extra byte. None of these has been
checked yet, so the gate-level smoke test is not met.
