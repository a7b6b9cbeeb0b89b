# Full-length testbench runs

Every run here drives all eight ports at line rate with 64-byte frames on drifting clocks:
10 % legitimate segments of flows opened through the SYN-proxy handshake and 90 %
forged ACKs. Every verdict is checked against the reference model in the card's S8
order, every legitimate segment must pass, and every frame must leave within 4 us of
its last byte. The first two were made from commit 411fde9.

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

## Table at rated load, then line rate (`make tb-full-loaded`)

The two runs above keep 256 concurrent flows, so the table stays nearly empty and the
valid map lets almost every lookup skip its SRAM reads. The case `full-loaded` first
fills the table through the card to the rated load of 314,573 flows and then runs the
traffic of `full` on it. During the fill every port carries the line-rate mix of
`full`, and on the outside ports a random forged ACK gives its place to a handshake
ACK with a valid cookie for a new 4-tuple whenever one is due at the rated new-flow
rate of 1.5 M flows/s, so the fill takes 210 ms of simulated time. The measurement
phase then starts a fresh generator with the settings of `full`. Every check of
`full` applies to both phases, the counters are compared at the end of each, and
the measurement's figures are printed apart from the fill's. The flows held at the
start of the measurement are the card's inserts less its evictions and scrubbed
slots (engine counters 5, 7 and 8), which the model's count of valid slots must equal.

The case was run from commit 733f6f8 on seed 1 with a 20 ms measurement
(`make tb-full-loaded TB_FULL_LOADED_MS=20`) and on seed 2 with the default 10 ms,
one core each.

| Figure | Seed 1, 20 ms | Seed 2, 10 ms |
|---|---|---|
| handshakes offered in the fill | 314,573 | 314,573 |
| frames received in the fill | 2,461,539, 11.74 M/s | 2,451,558, 11.69 M/s |
| fill: mismatches, legitimate dropped, sheds | 0, 0, 0 | 0, 0, 0 |
| fill: evictions | 1 | 0 |
| fill: worst latency | 2.255 us | 2.259 us |
| flows held at the start of the measurement | 315,205 (100.2 % of rated, 60.1 % of the slots) | 315,187 (100.2 %, 60.1 %) |
| model: valid slots, stashed entries | 315,205, 0 | 315,187, 0 |
| measurement: frames | 238,080 | 119,040 |
| measurement: verdicts checked | 453,193 | 226,921 |
| measurement: mismatches with the model | 0 | 0 |
| measurement: legitimate segments dropped | 0 | 0 |
| measurement: lookups shed | 0 | 0 |
| measurement: worst latency | 1.906 us | 1.940 us |
| measurement: S8 lookups, hits, misses | 237,526, 23,355, 214,172 | 118,507, 11,306, 107,203 |
| measurement: inserts, moves, evictions | 276, 87, 0 | 266, 122, 0 |
| measurement: SRAM reads, writes | 592,950, 23,718 | 296,824, 11,694 |
| SRAM reads and writes per lookup | 2.50, 0.100 | 2.50, 0.099 |
| simulated time, bring-up included | 238.1 ms | 226.7 ms |
| wall time, peak memory | 28 min 5 s, 1.34 GB | 26 min 50 s, 1.29 GB |

Result: pass on both seeds (5,464,010 and 5,218,806 checks passed, 0 failed).

```
full-loaded: table at the start: inserts 315206, evictions 1, scrubbed 0, so 315205 flows held, 100.2 % of the rated 314573 and 60.1 % of the slots; the model holds 315205 valid slots and 0 stashed entries
full-loaded: measured 20.420 ms, frames 238080, verdicts checked 453193, mismatches 0, legitimate dropped 0, sheds 0, worst latency 1.906 us (fill 2.255 us)
full-loaded: engine lookups 237526, hits 23355, misses 214172, inserts 276, moves 87, evictions 0; SRAM reads 592950, writes 23718, 2.50 reads and 0.100 writes per lookup
```

Against `full` on its nearly empty table, a forged lookup now reads two or three
populated slots, as the specification's access budget assumes, and the worst
latency grows by about 0.15 us in the measurement and 0.5 us in the fill:

| Run | SRAM reads | Worst latency |
|---|---|---|
| `full`, 5 ms, commit 2518d5d, seed 1 | 5,407 for 59,416 S8 operations, 0.09 each | 1.759 us |
| `full-loaded` measurement, 20 ms, commit 733f6f8, seed 1 | 592,950 for 237,526 lookups, 2.50 each | 1.906 us |

The fill's handshake ACKs wait in the testbench's port queues behind the frames
already there before they reach the pins, so at the last due time about 2,500 of
them had not been inserted yet (312,646 inserts then, 315,206 after the drain on
seed 1), and the fill's drain took them. The frames received in the fill include
that drain, 11.74 M/s against 11.90 M/s nominal, and the outside
ports received about 3 % fewer frames than the inside ports (300,232 to 303,704
against 308,201 to 318,911 on seed 1).

The first run, from commit 10eb42c, queued the handshake ACKs beside the generator
instead of in place of its forged ACKs. It passed as well, with the same measurement
figures in kind (315,093 flows held, 453,171 verdicts, no mismatch, worst latency
1.927 us, 2.50 reads per lookup), but the fill received only 10.6 M frames/s
(2,226,789 frames in 210 ms). The harness refills the port queues from one
generator and ends a refill at the first frame for a queue that already holds more
than two, so with handshake ACKs waiting on the outside ports a refill often ended
before the port that asked for it got a frame. That run did not print frames per
port, so this cause is inferred. Commit 733f6f8 swaps the frames instead, which a
5,000-flow trial showed at 11.89 M frames/s.

The single eviction of seed 1 was an insert that found all four stash entries in use
and evicted at once, 204.7 ms into the run, when the table held about 305,000 flows
(58 % of the slots, between the progress lines at 200 and 209.7 ms). Commit
97a25e6 prints every eviction, and the default target on it (`make tb-full-loaded`,
seed 1, 10 ms measurement) repeated the fill exactly, the same frames per port and
the same eviction:

```
note: S8 INSERT port 1 handle 161 at 204663.296 us evicted entry 8144c8eacd24a39766, 4 stash entries in use
full-loaded: table at the start: inserts 315206, evictions 1, scrubbed 0, so 315205 flows held, 100.2 % of the rated 314573 and 60.1 % of the slots; the model holds 315205 valid slots and 0 stashed entries
full-loaded: measured 10.127 ms, frames 119040, verdicts checked 226739, mismatches 0, legitimate dropped 0, sheds 0, worst latency 1.906 us (fill 2.255 us)
full-loaded: engine lookups 118504, hits 11446, misses 107059, inserts 268, moves 83, evictions 0; SRAM reads 296102, writes 11797, 2.50 reads and 0.100 writes per lookup
```

That run passed too (5,237,556 checks, 0 failed, 27 min 7 s, 1.29 GB). The model
made the same eviction, so no check fails on it, and no legitimate segment was
dropped afterwards, so the evicted flow sent nothing more in the run. Had it been
one of the generator's active flows, its next segment would have missed and been
dropped. The load study that sets the rated load runs every move at once and never
fills the stash, and the specification already says that a burst of inserts can
evict more than that study shows. Here the handshake ACKs reach the pins after
waiting in the testbench's port queues, so the new-flow rate can exceed 1.5 M/s for
a while. We did not measure the rate around the eviction. One eviction in 315,206
inserts is rare, but it is not the zero of the load study, so near the rated load a
burst of new flows can cost a live connection.

Not covered: flows above the rated load or new flows above the rated rate on a
populated table, the scrubber clearing entries (the epoch period stays at its
default of 10 s, so no entry ages out), forged ACKs on live 4-tuples at this load,
and segments of the fill's own flows during the measurement, whose entries are
only read by lookups that share their buckets.

## The stash-full eviction: cause and fix

Commit 49f343b makes the scoreboard print what the stash does during the fill: the time
with 0 to 4 entries in use, what each insert that needed the stash found, each move's time
from the S8 that queued it to its own S8, how long an entry stayed, the longest chain and
the insert rate around an eviction. Run on the release RTL (`full-loaded`, 1 ms of
measurement), seed 1 repeated its eviction and showed that the rate of new flows was
normal at that moment:

```
note: S8 INSERT port 1 handle 161 at 204663.296 us evicted entry 8144c8eacd24a39766, 4 stash entries in use
note: 16 inserts in the 10 us and 152 in the 100 us up to this eviction, 4 moves pending
fill to 210 ms: stash: 4380 moves, S8 to S8 0.320 us least, 0.642 mean, 0.627 median, 1.293 at 99 %, 2.080 most; residence 1.445 us mean, 8.880 most, longest chain 12 moves; most inserts in 10 us 28, in 100 us 184
```

The cause is the time a move waits. Above 55 % of the slots one insert in seven or eight
needs the stash, and a displaced entry leaves it only after one to a dozen moves. With
every port busy, S1 gave the insert and move queues one grant in four and alternated it
between them, so a move took up to 2.1 us from S8 to S8 where its pipeline pass takes
0.3 us. A stash entry was then in use a quarter of the time, four were in use for 0.09 %
of it, and an insert that came then evicted. The stash study in the load study run record
gives the same move times and puts the loss at about one flow in two fills.

Commit 3db2f4e gives a queued move the shared turn ahead of any insert and grants an insert
only while the stash entries in use and the inserts granted and not yet written back are
fewer than four, so an insert can no longer meet a full stash. Commit db4c192 raises the
move limit to 31, because in the study chains that ran out of fifteen moves still lost
flows. Commit b06542a had first put moves ahead of everything but a flush. That empties the
stash fastest, but lookups then wait for the moves, and the worst frame of the fill left
0.33 us later. The runs below are `full-loaded` with a 10 ms measurement (1 ms on
49f343b), two seeds side by side, one core each:

| Fill, seed 1 / seed 2 | 49f343b (release S1) | b06542a (moves first) | 805ce66 (RTL of 3db2f4e) |
|---|---|---|---|
| evictions | 1 / 0 | 0 / 0 | 0 / 0 |
| inserts needing the stash at 57 to 60 % | 1948 / 1935 | 1948 / 1935 | 1948 / 1935 |
| of those, finding 3 / 4 entries in use | 9, 1 / 5, 0 | 2, 0 / 0, 0 | 1, 0 / 0, 0 |
| time with 4 entries in use at 57 to 60 % | 0.094 / 0.028 % | 0.003 / 0 % | 0.007 / 0 % |
| move S8 to S8, 99 % and longest | 1.29, 2.08 / 1.23, 2.05 us | 0.63, 0.67 / 0.63, 0.68 us | 0.81, 0.99 / 0.80, 1.04 us |
| longest stay in the stash | 8.88 / 8.09 us | 7.75 / 7.17 us | 8.03 / 7.99 us |
| worst latency | 2.255 / 2.259 us | 2.588 / 2.552 us | 2.235 / 2.259 us |
| longest insert after its frame left | 1.74 / 2.24 us | 0.64 / 0.71 us | 4.57 / 2.77 us |

The measurement phase after the fill gave the same figures on b06542a and 3db2f4e:
315,206 and 315,187 flows held (60.1 % of the slots), 226,739 and 226,921
verdicts checked, no mismatch, no legitimate segment dropped, no shed, no eviction,
worst latency 1.906 and 1.940 us, 2.50 SRAM reads per lookup. Both runs passed
(5,237,558 and 5,218,806 checks, 0 failed, 18 min 12 s and 17 min 50 s, 1.29 GB). The
run of db4c192 (moves first, 31 moves) repeated every figure of b06542a, since no chain
in these two fills went past fifteen moves.

Every new worst frame of the fill above 2 us was a handshake ACK, whose verdict waits for
the cookie check after its S8. Seed 1 of 3db2f4e:

```
note: new worst latency 2.235 us, frame 2404031 (port 2, legit, lookup, handshake-ack, flow 1074048261, 64 bytes), last byte at 207547.478 us, its lookup at S8 1.208 us later, left 1.027 us after that
```

The price of the shared turn is the held insert. Seed 1 had an insert that reached S8
4.57 us after its handshake ACK had left the card, against 2.24 us at most before. The
frame's verdict does not wait for it, but a segment of that flow from the server inside
that time would miss and be dropped, because its acknowledgement is no cookie. The
testbench's fill flows send nothing after their handshake ACK, so no check covers that
window, and the card counts no held inserts. Not run: the fill at new-flow rates above
1.5 M/s, seeds beyond two, and `make tb-full` and `make tb-full-live` on the new RTL.

## The repairs, with the verdict at the insert's grant (release run of b59f065)

`make tb-full` passes as before: 2,263,247 verdicts equal to the model, no legitimate
segment dropped, none shed or resolved late, worst latency 1.947 us (1.809 us on release
1.1), 396 valid cookies all passed at their insert's grant, the oldest grant at age 106.
The testbench now sends a reply as soon as its predecessor has left the card.

`make tb-full-loaded` (seed 1, 10 ms after the fill) fails by one frame. The fill reached
315,206 flows with no eviction,
but one handshake ACK, at 208.8 ms, had its insert granted at age 195 and its verdict
withheld, so it was dropped late:

```
full-loaded: valid cookies and learning passes by their insert's verdict: 315507 passed in
time, 1 resolved late (1 verdicts withheld), 0 verdicts past the deadline, 0 withheld in
time; oldest grant at age 195, grant to verdict slot 2 to 3 cycles
full-loaded: verdicts checked 5237447, mismatches 1, legitimate dropped 1, worst latency 2.802 us
```

The worst latency rose from 2.049 us on release 1.1 to 2.802 us, all of it on handshake
ACKs whose verdict now waits for the insert's grant.

## On the deferral rule (RTL of 7d5eef0, testbench of 7dc8e6d)

The engine now passes a valid cookie when its cookie check ends and defers a miss that
meets a pending insert of its b0 and tag. The testbench checks every verdict on the
engine's bus against its cookie result and the 188-cycle deadline, and every deferral
and re-lookup against the insert queue (tb README, Verdicts and deferred misses).
`make tb-full` passes:

| Figure | Value |
|---|---|
| frames sent | 1,190,400 |
| frames passed / dropped | 121,149 / 1,069,251 |
| S8 records / cookie results | 1,192,733 / 1,069,647 |
| verdicts checked | 4,522,505 |
| mismatches with the model | 0 |
| legitimate segments dropped | 0 |
| lookups shed or resolved late | 0 |
| engine verdicts, worst age | 1,189,611, 112 cycles (valid cookies' passes 98) |
| valid cookies passed at their cookie result | 396, oldest insert grant at age 107 |
| misses deferred | 0 |
| worst latency | 1.809 us |
| simulated time | 104.776 ms |
| wall time | 23 min 10 s beside other jobs |

Result: pass, 4,522,587 checks passed and 0 failed. The same run on the testbench of
7d66850 passed with the same figures in 1 h 3 min. That scoreboard walked every frame
in flight for waiting re-lookups at each evaluation of the drain's predicate, a quarter
of the run time, and 7dc8e6d walks them only while a re-lookup waits.
