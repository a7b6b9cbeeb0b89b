# Forged ACK pass rate of the model

The run fills the model table through real SYN-proxy handshakes, then sends random forged ACKs at it and counts how many the window rules or the cookie check let through. The customer's bar is at most one pass in 10^6 random forged ACKs.

Command: `make forged-rate` (`forged_rate --acks 1000000000 --threads 6 --record runs/forged_rate.md`), 6 threads, wall time 64 s.

## Rated load

We rate the table at 90% of its 524288 slots, the load at which the design review worked out the tag-aliasing case. The fill opened 540000 flows, each through its handshake ACK and three more legitimate segments that leave both sides in a random window state (random ISNs, client scale 0 to 14 or off, server scale 7). It ended with 471992 valid slots (90.03%) and 0 stash entries, after 307306 moves and 68008 evictions. None of the 2160000 legitimate fill segments was dropped.

Evictions per insert rise steeply with the load, because a displaced entry gets only three moves to find a free slot. The stash does not limit this run, since the model runs every queued move at once. An evicted flow loses its entry, so its next segment is dropped. The second column below is the same rule run on uniform random buckets and tags, which shows how much of the loss comes from the hash.

| Load reached | Evictions per insert, flow hash | Same rules, uniform hash |
|---|---|---|
| 0.501 | 0.00027 | 0.00011 |
| 0.551 | 0.00615 | 0.00293 |
| 0.601 | 0.01581 | 0.00727 |
| 0.651 | 0.03537 | 0.02113 |
| 0.701 | 0.07104 | 0.04842 |
| 0.751 | 0.14323 | 0.10192 |
| 0.800 | 0.24685 | 0.18736 |
| 0.850 | 0.39102 | 0.31099 |
| 0.900 | 0.56980 | 0.48233 |

The first bucket (b0 = x[31:15]) is not uniform: its chi-square per degree of freedom is 1.43 over the fill keys and 1.07 over as many random keys, against 1 for a uniform hash. We think the cause is that the high bits of a 16 x 16 product favour small values and a sum of three products does not even them out. The tag is close to uniform (see the aliasing count below).

## Results

| Figure | Measured | Analytic |
|---|---|---|
| Random forged ACKs | 1000000000 | |
| Passed by a window hit | 0 | 0.19 |
| Passed by a valid cookie | 31 | 29.8 |
| Pass rate | 3.1e-08 | 3e-08 |
| Forged ACKs that met a tag | 1772 | 1717.1 |
| Live-tuple forged ACKs (random seq and ack) | 10000000 | |
| Live-tuple pass rate | 9.91e-05 | 9.47e-05 |

The bar of 1e-06 is met with a measured rate of 3.1e-08. Almost every pass is a cookie guess: the forged ACK minus one must carry the low bits of the current or the previous slot (half the values) and then match a 24-bit MAC, 2^-25 in all. A window pass needs a tag hit first (4 x load x 2^-21) and then a random seq and ack inside one flow's windows, which is far rarer. The tag-aliasing count agrees with the analytic figure within five standard deviations, so random keys spread evenly over the tags.

Forged ACKs that reuse a live 4-tuple are outside the bar, which is about random forged ACKs, but they pass far more often (9.9e-05 per ACK here, 99 times the bar). A random sequence number passes C1 and C2 when it falls in a span of the receive window plus MAXWIN(Y) + 2G, and a random ack passes C3 and C4 in a span of MAXWIN(X) + G, so the rate grows with the window scales, to about 0.13 for a flow whose two sides both scale by 14 and keep full windows.

## Forced tag collision

Two client tuples whose keys share the tag and both buckets were found by a search with the model, then both flows ran their full legitimate traffic through the loaded table: 2148 frames, 0 legitimate segments dropped, 0 that missed the table after the handshake (and passed only through the cookie), and 1638 lookups that checked the other flow's entry first. Result: pass.

## Not covered

Passing forged ACKs would update an entry, but the run probes a fixed table, because passes are a few in 10^8 and would not change the counts. Ages, the scrubber and flushes play no part. SYN-flagged segments are never looked up and are not drawn.
