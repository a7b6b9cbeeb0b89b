# Forged ACK pass rate of the model

The run fills the model table through real SYN-proxy handshakes, then sends random forged ACKs at it and counts how many the window rules or the cookie check let through. The customer's bar is at most one pass in 10^6 random forged ACKs.

Command: `make forged-rate` (`forged_rate --acks 1000000000 --threads 6 --record runs/forged_rate.md`), 6 threads, wall time 75 s.

## Rated load

We rate the table at 60% of its 524288 slots, the highest load at which inserts still evict no live flow in the fill (runs/cuckoo_load.md). The fill opened 315000 flows, each through its handshake ACK and three more legitimate segments that leave both sides in a random window state (random ISNs, client scale 0 to 14 or off, server scale 7). It ended with 315000 valid slots (60.08%) and 0 stash entries, after 16403 moves and 0 evictions. None of the 1260000 legitimate fill segments was dropped.

Evictions per insert rise steeply above the rated load, because a displaced entry gets 31 moves to find a free slot. The stash does not limit this run, since the model runs every queued move at once. An evicted flow loses its entry, so its next segment is dropped. The second column below is the same rule run on uniform random buckets and tags, which shows how much of the loss comes from the hash.

| Load reached | Evictions per insert, flow hash | Same rules, uniform hash |
|---|---|---|
| 0.502 | 0.00000 | 0.00000 |
| 0.551 | 0.00000 | 0.00000 |
| 0.601 | 0.00000 | 0.00000 |

The first bucket (b0 = x[31:15] ^ x[16:0]) has a chi-square per degree of freedom of 1.00 over the fill keys and 1.00 over as many random keys, against 1 for a uniform hash. The tag is close to uniform too (see the aliasing count below).

## Results

| Figure | Measured | Analytic |
|---|---|---|
| Random forged ACKs | 1000000000 | |
| Passed by a window hit | 0 | 0.15 |
| Passed by a valid cookie | 31 | 29.8 |
| Pass rate | 3.1e-08 | 2.99e-08 |
| Forged ACKs that met a tag | 1148 | 1146.0 |
| Live-tuple forged ACKs (random seq and ack) | 10000000 | |
| Live-tuple pass rate | 0.000129 | 0.000126 |

The bar of 1e-06 is met with a measured rate of 3.1e-08. Almost every pass is a cookie guess: the forged ACK minus one must carry the low bits of the current or the previous slot (half the values) and then match a 24-bit MAC, 2^-25 in all. A window pass needs a tag hit first (4 x load x 2^-21) and then a random seq and ack inside one flow's windows, which is far rarer. The tag-aliasing count agrees with the analytic figure within five standard deviations, so random keys spread evenly over the tags.

Forged ACKs that reuse a live 4-tuple are outside the bar, which is about random forged ACKs, but they pass far more often (0.00013 per ACK here, 129 times the bar). A random sequence number passes C1 and C2 when it falls in a span of the receive window plus MAXWIN(Y) + 3G, and a random ack passes C3 and C4 in a span of MAXWIN(X) + 2G, so the rate grows with the window scales, to about 0.13 for a flow whose two sides both scale by 14 and keep full windows.

## Forced tag collision

Two client tuples whose keys share the tag and both buckets were found by a search with the model, then both flows ran their full legitimate traffic through the loaded table: 2148 frames, 0 legitimate segments dropped, 0 that missed the table after the handshake (and passed only through the cookie), and 505 lookups that checked the other flow's entry first. Result: pass.

## Not covered

Passing forged ACKs would update an entry, but the run probes a fixed table, because passes are a few in 10^8 and would not change the counts. Ages, the scrubber and flushes play no part. SYN-flagged segments are never looked up and are not drawn.
