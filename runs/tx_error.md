# Transmit error byte and port counter 11

Commits 97eed79 (testbench) and 0d82118 (RTL), on top of ba9df78.

## Causes

Counter 11 was formed in `ackf_top` from two events, the lane's abort and the paired
MAC's underrun. An oversize frame that cuts through runs its TX FIFO dry after the
1522 bytes that are stored, so the MAC ends it at the underrun, and the hold buffer then
sends an abort word for the same frame when the oversize status arrives. Both counted.
An abort word with no data before it (a quarantine just after a start) counted although
nothing left, and a frame cut by a transmit reset did not count at all.

The error byte under a reset came from `rgmii_tx` as `tx_rst && line_active`, a gate
between an asynchronous reset and the ODDRX1F D inputs. A card reset cleared
`line_active` through the output stage's power-up reset at the same moment, so the byte
never came, and under a transmit reset alone the clear of `tx_en` raced the cut into the
cells.

## Fix

The TX MAC has no asynchronous reset now. It sees a transmit or core reset through a
two-flop synchronizer (`tx_stop`) and resets on that edge. Its line registers have no
reset and drive the D inputs directly, and a frame that stops after a byte that was
neither its last nor an error byte gets one byte of TX_EN and TX_ER from them. Counter
11 counts these error bytes, one core_clk pulse each from a toggle that only power-up
clears, so every frame ended with TX_ER counts once, whatever ended it.

## Results

The new cases of `tb_mac_port` on the RTL before the fix (13 errors):

```
ERROR 1004513000000: underrun and abort: 7 counter 11 events for 3 frames ended with TX_ER
ERROR 1699317000000: ODDRX1F input changed 0.50 ns after the clk125 edge
ERROR 1854980000000: transmit reset: 0 counter 11 events for 4 frames ended with TX_ER
ERROR 2081762000000: transmit frame 302 cut to 64 bytes by a reset without TX_ER
ERROR 2308127000000: no frame cut in its data by a card reset
```

| Run | Before | After |
|---|---|---|
| `tb_mac_port`, seed 1 | FAIL, 13 errors | PASS |
| frames with TX_ER, cut by resets | 28, 14 (6 cut by the card reset without TX_ER) | 34, 14 |
| first word written to TX_EN | 147.3 ns | 147.3 ns |
| harness clk125 (`make mac-port-timing`, seed 1) | 211.4 MHz | 216.1 MHz |
| harness rgmii_rxc | 230.5 MHz | 228.2 MHz |
| harness core_clk | 188.2 MHz | 201.8 MHz |
| `tx_mac` out of context (`make mac-timing`) | 267.2 MHz, 149 LUTs, 71 flops | 262.3 MHz, 159 LUTs, 71 flops |
| TX_CTL D0 and D1 driven by | two LUT4s | `tx_en` and `tx_ctl_fall` flops |

`make lint`, `make top-test`, `make tb-short` (33 passed), `make lane-test`,
`make mac-test-seeds` (seeds 2 to 5) and `make tb-4state` pass after the fix.

## Not checked

No full-device routing was made, so the crossing check has not seen `tx_stop_sync`,
`error_sync` and `error_reset`, and the RGMII budget has not been run again. The
testbench applies the card reset to the port's reset inputs, not through `reset_ctrl`.
Zero-delay simulation cannot show the two edges in which the FIFO's read side is
already cleared and the MAC has not yet seen `tx_stop`. The line registers cover that
window by construction, and only that argument stands behind it.

# Port counter 10

Commits 44512b6 (testbenches), d58454a and 3301498 (RTL), on top of 417598b.

## Cause

Counter 10 was the hold buffer's event when it issued a frame's last word. A transmit
reset does not stop the lane, so the words of a frame it cut kept coming and `mac_port`
dropped them at the TX FIFO input, but the last of them still counted. A frame cut on
the line after its last word was in the FIFO, or ended there by an underrun, counted in
10 and in 11, and a frame lost inside the FIFO counted in 10 without leaving.

## Fix

We count 10 on the line, like 11. The TX MAC sets `tx_last` with the last byte of a
frame that leaves whole, `mac_port` toggles `sent_toggle` on it and `sent_sync` carries
the toggle into `core_clk` beside `error_sync`. Both toggles and their copies are
cleared at power-up only, through `count_reset` (formerly `error_reset`), and the
`tx_sent` pulse is held off during a core reset. `tx_last` reads the one-hot DATA bit
and not `send_last`, because the latter came out three LUTs deep. The hold buffer's
event 10 is gone.

## Results

Before the fix, the control case's transmit-reset-cut phase:

```
FAIL at 7171.100 us: port 0 counters 10 and 11 rose by 8 and 8 for 8 frames cut by transmit resets, expected 0 and 8
```

| Run | Before | After |
|---|---|---|
| `tb_mac_port`, seed 1 | FAIL, 7 errors (no counter 10 event in `mac_port`) | PASS, 1231 events in 10, 32 in 11 |
| `tb_mac_port`, seeds 2 to 5 | not run | PASS |
| control, transmit-reset-cut, counters 10/11 per port | 8/8 | 0/8 |
| `tb_port_lane` with the lane raising event 10 | 796 errors (old hold buffer) | PASS |
| `make tb-short` | not run | 36 passed, 5 failed (the watchdog and first-commit phases) |
| harness clk125 (`make mac-port-timing`, seed 1) | 216.1 MHz | 212.0 MHz |
| harness rgmii_rxc | 228.2 MHz | 223.4 MHz |
| harness core_clk | 201.8 MHz | 192.5 MHz |
| `tx_mac` out of context | 262.3 MHz, 159 LUTs, 71 flops | 273.9 MHz, 148 LUTs, 72 flops |
| LUT levels into `tx_last`, `sent_toggle` | none | 1, 1 |
| `make synth`, LUT4 and flops | 39,759 and 50,880 | 39,980 and 50,904 |
| `make tx-registers` | FAIL, 16 faults on 8 ports | FAIL, 16 faults on 8 ports |

## Not checked

`make tx-registers` fails before and after on the same flops. `tx_en` and `tx_ctl_fall`
are fed through logic by the TX FIFO's read-side registers (`fifo_next_valid` and the
prefetch stage), which `rd_side_rst` clears at once, so the check's rule for TX_CTL is
not met by the present FIFO. No full-device routing was made, so the crossing check has
not seen `sent_sync`, `error_sync` and `count_reset`.

# TX FIFO read side on the clock edge

Commits 4e0d11f (FIFO and its testbench), 036ddc5 and 4150eb2 (TX port), on top of
88a0dbc.

## Cause

`make tx-registers` failed with two faults per port, on TX_CTL's D0 and D1:

```
FAIL: rgmii_tx_ctl[0] D0: flop ports[0].mac.tx_en is fed by flop ports[0].mac.transmit_mac.word_due_LUT4_B_Z[1], which is set or cleared at once by ports[0].mac.tx_fifo.rd_side_rst
tx-registers: FAIL, 16 faults on 8 ports
```

The flop is the TX FIFO's `head_valid` (synthesis names it after a load). The head,
fill and take registers of the FIFO's read side reach `tx_en` and `tx_ctl_fall`
through the MAC's logic, and the FIFO's own reset synchronizer cleared them between
clock edges, while the MAC stops only on the edge that sees `tx_stop`.

## Fix

`async_fifo` has a new parameter, `READ_RESET_STAGES`. At 0 (every other instance)
nothing changes, and for the SRAM command and response FIFOs and the RX FIFO
`equiv_induct` finds the old and new modules equivalent after `async2sync`. Above
zero, the read side is cleared on an rd_clk edge by a copy of its synchronizer's
output through that many flops, and that copy also holds the write side's
synchronizer. Without that hold a writer can leave reset before the read side is
cleared and sample the old read pointer.

The TX FIFO uses three flops, one more than `tx_stop`. The two chains each sample an
asynchronous assertion and stay apart in `make synth`, so we cannot count on them
resolving on the same edge. With the extra flop the FIFO is cleared on the MAC's
stopping edge or later (one edge later in simulation) and restarts on the MAC's
restarting edge or later. A stopped MAC asks for no word, and a restarted one finds
the FIFO empty. `tx_flush_core` is now also held by `tx_stop`, so the frame-tail drop
and the frame-end count stay in reset for about as long as the FIFO's write side.

## Results

`tb_async_fifo` now checks that, with a synchronous read reset, every read output
changes only in the time step of a rising rd_clk edge, and that the reader is empty
from edge n + 1 after a reset. On the FIFO before the fix (with the parameter added
and ignored) the TX configuration fails:

```
ERROR 20037000: read output changed between rd_clk edges
ERROR 20037000: rd_next_valid changed between rd_clk edges
FAIL tb_async_fifo: 148 errors
```

Without the write-side hold, the direct configuration fails with `wr_free 21
overstates room, 4 stored`.

| Run | Before | After |
|---|---|---|
| `make tx-registers` | FAIL, 16 faults on 8 ports | pass, 48 ODDRX1F cells on 8 ports |
| `make synth`, LUT4 and flops | 39,498 and 50,905 | 39,595 and 50,929 |
| `tb_async_fifo`, synchronous read reset (2 configurations) | 148 errors (TX configuration) | PASS |
| `tb_mac_port`, seed 1 | PASS, 1231 events in 10, 32 in 11 (3301498) | PASS, 1234 in 10, 31 in 11 |
| `make mac-test-seeds` (seeds 2 to 5) | PASS (3301498) | PASS |
| `make tb-short` | not run on 88a0dbc | 41 passed, 2 failed (held-insert-answer, aging-epoch) |
| harness clk125 (`make mac-port-timing`, seed 1, 3301498 before) | 212.0 MHz | 218.3 MHz |
| harness rgmii_rxc | 223.4 MHz | 224.7 MHz |
| harness core_clk | 192.5 MHz | 184.8 MHz |

The two failing tb-short phases belong to the aging-admission case. On 88a0dbc,
`make tb-case CASE=aging-admission` fails in the same two phases with the same 14
messages at the same times, so they are not caused by this change. `make lint`,
`make lane-test`, `make top-test`, `make sram-test` and `make tx-registers-test` pass.

## Not checked

Zero-delay simulation shows the clear between edges only at the FIFO's outputs. In
`tb_mac_port` the FIFO's early clear never changes a line register between edges,
so there the structural check is the test. The order of the two chains in silicon
comes from reasoning, not from a check. No full-device routing was made, so the
crossing check has not seen `read_clear_sync` or the new inputs of `wr_reset` and
`tx_flush_core_reset`. The equivalence proof of the default instances treats
asynchronous resets as synchronous ones.
