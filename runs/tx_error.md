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
