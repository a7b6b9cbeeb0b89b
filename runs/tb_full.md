# Full-load testbench run

`make tb-full` drives all eight ports at line rate with 64-byte frames, 10 %
legitimate segments, 60 % forged ACKs on random tuples and 30 % forged ACKs on live
tuples, and checks every verdict against the reference model, every legitimate
segment and the 4 us bound on every frame. The release run is 100 ms of traffic.

The 100 ms run has not been made yet, because it waits for the short run to pass,
and the short run still fails on the RTL findings listed in the testbench README.
What follows is a 5 ms trial
(`make tb-full TB_FULL_MS=5`) made to check the target and its speed, from commit
9e9c0eb with the RTL of the work tree at that time.

| Figure | Trial, 5 ms |
|---|---|
| frames sent | 59,520 |
| frames passed / dropped | 6,116 / 53,404 |
| S8 records / cookie results | 59,417 / 53,664 |
| verdicts checked | 113,669 |
| mismatches | 21 |
| legitimate segments dropped | 17 |
| lookups shed | 0 |
| worst latency, last byte in to last byte out | 1.610 us |
| minimum transmit gap | 8 bytes |
| simulated time, bring-up included | 6.844 ms |
| wall time | 65.3 s (9.5 s per simulated ms) |

No S8 record differed from the model. The 17 legitimate drops are misses that the
model makes as well, so the card and the model agree and the traffic is the cause.
In the traced flows, forged ACKs on a live tuple with random numbers hit the flow
now and then (2 of 14 on flow 66) and move its window fields, and a later
legitimate segment of that flow then fails the window. With both window scales at
14 a receive window spans about 2^30, so a random sequence number lands inside it
about one time in four. This needs a look from the owners of the model and the
traffic generator before the 100 ms run: the mix or the scales may not match what
the forged-rate record assumed, or the rules let live-tuple forgeries disturb
legitimate flows.

The other four mismatches are the per-port "dropped by lookup" counters, which read
one to four above the testbench's count. The short run shows the same excess. One
cause seen there is that the card looks up a segment whose IPv4 total length runs
past the end of the frame, which the classifier rules call malformed.

At 9.5 s per simulated millisecond the 100 ms run takes about 17 minutes of wall
time on one core.
