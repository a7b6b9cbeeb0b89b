# Full-length testbench runs

Both runs drive all eight ports at line rate with 64-byte frames on drifting clocks:
10 % legitimate segments of flows opened through the SYN-proxy handshake and 90 %
forged ACKs. Every verdict is checked against the reference model in the card's S8
order, every legitimate segment must pass, and every frame must leave within 4 us of
its last byte. Both were made from commit 411fde9.

## Random forged ACKs, 100 ms (`make tb-full`)

The forged ACKs carry random 4-tuples, sequence and acknowledgement numbers, as the
requirement's forged-ACK bar assumes.

| Figure | Value |
|---|---|
| frames sent | 1,190,400 |
| frames passed / dropped | 121,149 / 1,069,251 |
| S8 records / cookie results | 1,192,730 / 1,069,644 |
| verdicts checked | 2,263,231 |
| mismatches with the model | 0 |
| legitimate segments dropped | 0 |
| lookups shed | 0 |
| worst latency, last byte in to last byte out | 1.596 us |
| smallest transmit gap | 8 bytes |
| simulated time, bring-up included | 104.589 ms |
| wall time | 15 min 38 s on one core |

Result: pass, 2,263,301 checks passed and 0 failed.

## Forged ACKs on live 4-tuples, 10 ms (`make tb-full-live TB_FULL_MS=10`)

Here a third of the forged ACKs (30 % of all frames) reuse the 4-tuple of a live
flow with random sequence and acknowledgement numbers, and both window scales are
14, so a random number falls inside a window about one time in eight.

| Figure | Value |
|---|---|
| frames sent | 119,040 |
| verdicts checked | 226,843 |
| failed checks | 111 |
| legitimate segments dropped | 105 |
| worst latency | 1.666 us |
| wall time | 2 min 42 s |

Result: fail, 111 checks failed. The log prints the first 40 failures, all of them
legitimate segments dropped after a miss and an invalid cookie, a verdict that the
model, replaying the card's S8 order, gives as well. The other six failed checks were
not printed and are not identified. For the dropped segments the card follows the
rules, and the rules are what let it happen. A forged segment that
passes moves its sender's fields forward, and forged segments passing alternately in
both directions walk a flow's digest away from the real connection until its next
legitimate segment fails. The second granule of slack in C2 and C4 removed the loss
from a single forged update (the earlier 5 ms trial of the mixed run lost 17), but not
from such a walk. This is listed as a known issue.

Not covered by either run: long frames (the DR-5 case of the short run covers 1518-byte
frames), SYN floods and non-TCP traffic at line rate.
