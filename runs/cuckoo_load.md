# Table load, move limit and hash fold

The first forged-ACK run (`forged_rate --load 0.90`, three moves per displaced entry,
b0 = x[31:15], tag = y[31:11]) filled the table through real handshakes and showed that more
than half of the inserts near 90% load evicted a live flow. An evicted flow loses its entry,
so its next legitimate segment is dropped. The first bucket was also uneven: chi-square 1.43
per degree of freedom over the fill keys.

Two causes were found. A sum of 16 x 16 products crowds its top bits towards small values when
part of the key is fixed, which is the normal case for a server farm (`make hash-study`: with
one server address and port and clients from one /20, chi-square 182 for x[31:15] and 1.02 for
x[31:15] ^ x[16:0]). And three moves are too few for two-choice buckets of two slots: a uniform
hash under the same rules still evicted on 48% of inserts at 90% load.

Fix: each hash sum is folded onto itself (b0 = x[31:15] ^ x[16:0], tag = y[31:11] ^ y[20:0]),
a displaced entry gets fifteen moves, and the slot tie in a move alternates with the move count
(slot tag[0] ^ moves[0]) so a chain does not bounce between two slots. The rated load is 60%
of the 524,288 slots (314,573 flows), the highest 5% step with no eviction in the fill. Two
choices of two slots cannot reach 90% with bounded moves, since even unbounded cuckoo insertion
fails near 89.7% for this geometry.

Evictions per insert in each 5% step of the fill, from `forged_rate --load 0.90` before the fix
and `forged_rate --acks 10000000 --threads 6 --load 0.85` after it:

| Load | Before: 3 moves, unfolded hash | After: 15 moves, folded hash |
|---|---|---|
| 0.50 | 0.00027 | 0 |
| 0.55 | 0.00615 | 0 |
| 0.60 | 0.01581 | 0 |
| 0.65 | 0.03537 | 0.00004 |
| 0.70 | 0.07104 | 0.00078 |
| 0.75 | 0.14323 | 0.00592 |
| 0.80 | 0.24685 | 0.03852 |
| 0.85 | 0.39102 | 0.15223 |
| 0.90 | 0.56980 | not run |

After the fix the bucket chi-square is 1.00 over the fill keys and over random keys. Moves per
insert at 85% load were 0.65 on average (295,936 moves for 452,000 flows). The 60% step holds
about 26,000 inserts, so an eviction rate below about 4e-5 is all this run can show there. The
random forged-ACK rate at the new rated load is in the forged-ACK run record. Not run: the
move limit against the SRAM command budget at full line rate with a connection flood, which
the testbench's connection-flood case covers.

## Rerun to 90 %, commit 3c10c09

`forged_rate --acks 1000000 --live-acks 100000 --threads 1 --load 0.90` filled the table to
472,054 of 524,288 slots (90.04 %) through 495,000 handshakes in 2.4 s. The steps up to 85 %
repeat the column above exactly, and the 90 % step, not run before, evicts on 0.39560 of its
inserts:

```
  load 0.850: 0.15223 evictions per insert in the last step
  load 0.900: 0.39560 evictions per insert in the last step
fill: 495000 flows, 472054 of 524288 slots valid (0.9004), stash 0, 22946 evictions, 625532 moves, ...
```

As in the other fills, the model runs every queued move at once, so the card's four-entry
stash, which evicts when it is full, is not exercised.

## The stash under the card's S1 shares, commits a52d76e and 4ba82c6

The fills above run every queued move at once. In the card a move is an operation of its
own that waits for its grant at S1 and then passes the whole pipeline, so a displaced entry
sits in one of the four stash entries for a while, and an insert that found all four in use
evicted at once. The rated-load testbench run of seed 1 did exactly that near 58 % load
(full-length run record). The stash study (`make stash-study`, `model/stash_study.cpp`) puts
the card's scheduling around the model table: eight ports at line rate with their request
queues, S1 with its round robin and the one-in-four turn of the insert and move queues,
eight operations in flight, the S4 reads and the four-cycle loop, with handshake ACKs taking
the place of forged ACKs on the outside ports at 1.5 M/s as in the testbench's fill. With
the release's rules it gives the move times and stash use that the testbench measured in the
same step of its fill:

| 55 to 60 % of the slots | RTL fill, seed 1 / seed 2 (commit 49f343b) | Stash study, 200 fills (a52d76e, model of b06542a) |
|---|---|---|
| move, S8 to S8, mean | 48 / 48 cycles | 49 cycles |
| move, S8 to S8, 99 % | 97 / 92 cycles | 89 cycles |
| move, S8 to S8, longest | 156 / 154 cycles | 161 cycles |
| time with a stash entry in use | 24.8 / 24.9 % | 24.0 % |

The RTL figures cover 200 to 210 ms of the fill, 57 to 60 % of the slots. The longest move
waits three times its pipeline pass, because with every port busy a move gets one grant in
four and shares it with the inserts in alternation. A stash entry in use a quarter of the
time is enough for four to be in use now and then. The rate of new flows was no burst when
seed 1 evicted: 16 inserts in the 10 us and 152 in the 100 us before it, 1.5 to 1.6 M/s.

Commit 3db2f4e changes S1 in two ways. A move takes the shared turn ahead of any insert,
and an insert is only granted while the stash entries in use and the inserts granted but
not yet written back are fewer than four, so every insert finds a free entry. Commit
b06542a first tried moves ahead of everything but a flush, which drains the stash fastest
but delays lookups. Commit db4c192 also raises the move limit from 15 to 31, because the
study still lost flows to chains that ran out of moves. Each row is 200 fills to 60 %
(about 5.2 million inserts in each 5 % step), with the figures of the 55 to 60 % step:

| Rules | Inserts evicting / out of moves | Inserts held, longest hold | Move S8 to S8, 99 % / longest | Longest lookup wait at S1 |
|---|---|---|---|---|
| release: shared turn, 15 moves, evict on a full stash | 70 / 22 (5 / 1 in the step below) | none | 89 / 161 cycles | 99 cycles |
| moves ahead of all, 15 moves, inserts wait | 0 / 25 (0 / 1) | 5, 24 cycles | 47 / 52 cycles | 127 cycles |
| moves ahead of all, 31 moves, inserts wait | 0 / 0 | 5, 24 cycles | 47 / 52 cycles | 127 cycles |
| moves first in the turn, 31 moves, inserts wait (3db2f4e) | 0 / 0 | 25, 283 cycles (6, 172 in the step below) | 62 / 88 cycles | 86 cycles |

With the current rules no insert evicted and no chain ran out of moves in 10.5 million
inserts between 50 and 60 %, the longest chain took 24 moves, and no insert ever met more
than three entries in use. The release's rules lost 98 flows in those 200 fills, one in
about 2 fills. The three changes each matter: with moves ahead of everything the chains
that ran out of fifteen moves still lost 26 flows, and with 31 moves none. Moves ahead of
everything keep the stash emptiest, but a lookup then waits up to 127 cycles at S1, 28 more
than before, which the testbench's fill showed as a worst frame 0.33 us later. In the
shared turn a move waits longer and an insert is held now and then, for up to 3.8 us, while
lookups wait no longer than before. A held insert delays only the flow's entry, not its
verdict, which the cookie check gives.

With 31 moves the model's fill that runs every move at once
(`forged_rate --acks 1000000 --live-acks 100000 --threads 1 --load 0.90` on 0dd7c7e)
evicts nothing up to 70 %:

| Load | Evictions per insert, 15 moves (3c10c09) | 31 moves (0dd7c7e) |
|---|---|---|
| 0.60 | 0 | 0 |
| 0.65 | 0.00004 | 0 |
| 0.70 | 0.00078 | 0 |
| 0.75 | 0.00592 | 0.00012 |
| 0.80 | 0.03852 | 0.00554 |
| 0.85 | 0.15223 | 0.07075 |
| 0.90 | 0.39560 | 0.34797 |

Not run: the study at other new-flow rates or with Poisson arrivals (both are options of
the program), and loads above 60 % under the card's scheduling. The study draws SRAM reads
per operation from the load instead of reading the valid map, and its S4 and SRAM timing is
fitted to the move times above, so its lookup waits are estimates. It has no scrubber and
no flush.

## Eight stash entries, the verdict at the insert's grant

A held insert used to delay only its flow's entry, because the cookie check gave the
handshake ACK's verdict. A server answer that arrived while the insert waited then missed
and was dropped. The top-level case held-insert-answer shows it on commit ba9df78: five
sets of five flows that share both buckets and the tag, the fifth handshake of every set at
once, and the held insert reached S8 15.9 us after its ACK had left, because every chain of
those sets ping-pongs its 31 moves between two full buckets before it evicts. The answer
sent right behind the ACK missed.

The fix gives a valid cookie's pass verdict when S1 grants its insert, so a later segment
is always granted behind it. A verdict that late must still come within the frame's
deadline, so the stash grew to eight entries (the report's input then holds nothing) and a
ready insert now takes the shared turn ahead of a move. A verdict that would leave past the
deadline is withheld and counted in engine counter 12, and the lane resolves the frame
late. `make stash-study` at the rated fill (1.5 M new flows/s, 55 to 60 % band, even
arrivals), budgets 92 cycles for a lookup's wait at S1 and 153 from a handshake's lookup to
its insert's grant:

| Rule, eight entries | Fills | Lookups late | Grants late | Longest lookup wait | Longest lookup to grant |
|---|---|---|---|---|---|
| release 1.1 (inserts behind moves) | 1-40 / 41-120 | 0 / 0 | 2632 / 5095 | 78 / 75 | 405 / 434 |
| a ready insert ahead of the ports | 1-40 / 41-120 | 0 / 25 | 0 / 1 | 90 / 112 | 127 / 158 |
| a ready insert first in the turn (chosen) | 1-40 / 41-120 | 0 / 0 | 1 / 0 | 89 / 81 | 156 / 141 |
| a ready insert ahead of the ports after 4 cycles | 1-120 | 6 | 0 | 101 | 147 |

The chosen rule held 4 inserts in fills 41 to 120, for at most 28 cycles. Its one late
grant, 3 cycles past the budget, would resolve that ACK late. With Poisson arrivals every
rule misses both budgets (chosen: 246 lookups and 340 grants late in 40 fills), as release
1.1's rule already did (580 lookups late). The model's fill that runs every move at once
gives the same eviction rates with eight entries as the table above, since it never has more
than one entry in use. The study's timing is an estimate, as above.

### Back to four entries

The eight-entry stash did not route (place and route run record, commit 707202d), so the
card keeps four entries with the verdict at the insert's grant. `stash_study --seeds 40`
with four entries and the chosen rule, 55 to 60 % step: 559 inserts held (mean 25.9, most
216 cycles), lookups waiting up to 141 cycles (3 past the 92-cycle budget) and handshakes
granted up to 378 cycles after their lookup was queued (78 past the 153-cycle budget). Each
late grant withholds its ACK's verdict, so at the rated fill about two handshake ACKs per
fill of 315,000 flows would be resolved late in the model's timing.

## The stash reservation given back at S3

With four entries S1 holds an insert while the entries in use and the inserts granted but
not yet written back come to four. In the 55 to 60 % step only about one insert in eight
needs an entry (131,476 of 1,048,520 in fills 1 to 40), so most reservations that hold an
insert back are never used. We tried giving the reservation back at S3, where the insert
reads the valid bits of its four slots, once those bits show a slot that no operation
ahead of it can fill before its S8. Two forms were tried:

- R1 (count) gives it back when the free slots seen are at least one more than the
  inserts, learns and moves granted ahead of the insert and not yet written back.
- R2 (address) gives it back when a free slot lies in a bucket that none of those
  operations targets. An insert targets both its buckets, a move its target bucket.

An insert that keeps its reservation counts as before until its write-back.

In `stash_study --release count` or `--release address` the valid bits at S3 are those
of the model table four cycles after the take, with the write-backs of that cycle in.
That is the cycle of the valid-map read and its S3 mark. The operations ahead are those
still between their take and their write-back at that point. S1 sees a reservation given
back from the eighth cycle after the take, because the map data comes three cycles after
the read and the result is registered once. In the card the map write lands a cycle after
the write-back and the mark lags by one, so an operation that writes back on that edge
counts as ahead instead of being seen, which is safe either way. The study still draws
each operation's SRAM reads from the load and not from the valid bits, and its timing is
the fitted estimate described above.

At each insert's S8 the study counts the inserts that need a stash entry (all four slots
taken, no hit and no closed pair) and find all four entries in use, and the inserts that
gave their reservation back but need an entry. Both stayed at 0 in every run of R1 and R2,
and the program exits with status 1 if either does not. To see the first count fire we
gave every reservation back at S3 unchecked (`--release unchecked`). It counted 3 inserts
in 40 fills with even arrivals and 153 with Poisson arrivals, and each of them evicted a
flow. `make stash-study` runs that case and fails if the count stays at 0.

```
$ stash_study --seeds 40 --release address
inserts that needed a stash entry and found all 4 in use at S8: 0, inserts given back at S3 that needed one: 0
$ stash_study --seeds 40 --poisson --release unchecked
inserts that needed a stash entry and found all 4 in use at S8: 153, inserts given back at S3 that needed one: 331160
stash study: the stash reservation failed
```

The 55 to 60 % step of fills 1 to 40 at 1.5 M new flows/s, with budgets of 153 cycles
from a handshake's lookup to its insert's grant and 92 cycles for a lookup's wait at S1:

| Arrivals | Rule | Inserts held | Longest hold | Grants late | Lookups late | Longest lookup wait | Evictions |
|---|---|---|---|---|---|---|---|
| even | reservation to the write-back | 559 | 216 | 78 | 3 | 96 | 0 |
| even | R1, count | 360 | 174 | 73 | 1 | 93 | 0 |
| even | R2, address | 237 | 174 | 50 | 1 | 94 | 0 |
| Poisson | reservation to the write-back | 27,189 | 295 | 3,288 | 134 | 126 | 0 |
| Poisson | R1, count | 13,412 | 253 | 2,672 | 361 | 155 | 0 |
| Poisson | R2, address | 7,389 | 288 | 1,852 | 79 | 111 | 0 |

Sets of 40 fills differ a lot in their late figures (the write-back rule gave 78 late
grants in fills 1 to 40 and 31 in fills 41 to 80), so we ran fills 41 to 160 as well.
The same step over all 160 fills:

| Arrivals | Rule | Inserts held | Longest hold | Grants late | Lookups late | Longest lookup wait | Evictions |
|---|---|---|---|---|---|---|---|
| even | reservation to the write-back | 2,365 | 340 | 231 | 3 | 96 | 0 |
| even | R1, count | 1,524 | 340 | 216 | 2 | 93 | 0 |
| even | R2, address | 1,049 | 350 | 166 | 1 | 94 | 0 |
| Poisson | reservation to the write-back | 104,853 | 310 | 12,353 | 861 | 175 | 0 |
| Poisson | R1, count | 52,504 | 319 | 10,596 | 1,518 | 183 | 0 |
| Poisson | R2, address | 30,671 | 288 | 8,198 | 783 | 134 | 0 |

R2 gives back the reservation of nearly every insert that goes on to find a free slot, all
but about ten of 3.67 million in the even fills. What still holds inserts back is entries that are really
in use, so the longest hold does not shrink and late grants fall by only about a quarter,
from 1.4 to 1.0 per fill. R1 kept about 283,000 reservations that were not needed, because an
insert with another insert or a move ahead of it seldom sees two free slots, and its gain
at even arrivals is within the spread between seed sets. With Poisson arrivals R1 made
lookups later than the write-back rule in each of the three seed sets (361, 372 and 785
against 134, 145 and 582), while R2 stayed close to it (79, 405 and 299). A held insert
leaves its turn to a move or to the ports during a burst, and an insert that is granted
instead takes that turn. We have not found why R1 loses more lookups to this than R2. Neither form
brings the late grants at the rated fill to 0, so the card keeps the reservation to the
write-back and the late handshake ACKs at the rated fill stay a known issue.

The section above gives the longest lookup wait with four entries as 141 cycles. That is
the handshake-to-cookie column of the output, and the longest wait at S1 in that run is 96
cycles, the wait of the 3 lookups past their budget.

Commands, each also with `--poisson`, and the first three with `--seed 41 --seeds 40` and
`--seed 81 --seeds 80` for the other fills:

```
stash_study --seeds 40
stash_study --seeds 40 --release count
stash_study --seeds 40 --release address
stash_study --seeds 40 --release unchecked
```

Not run: the rule in the RTL, the flow engine and top-level testbenches, and the pipeline
Murphi model, which does not yet give an insert's reservation back. The study covers only
the rated new-flow rate and loads up to 60 %.

## A speculative insert grant

We also tried granting an insert that cannot reserve a stash entry anyway, unreserved,
in the turn a ready insert takes. Its pass verdict then leaves at its S9 like a hit, and
only if at its S8 it found a free slot, hit its flow, met a closed pair or needed a stash
entry and found one beyond those reserved (entries in use plus reserved inserts below
four). Otherwise it changes nothing at S8, counts as a bounce and goes back to the head
of the insert queue. A reserved insert gives its verdict at the grant as before. The hit
path in the engine puts the verdict in the verdict register three cycles after the
write-back (S9, verdict queue, register), so the speculative verdict is accepted seven
cycles after the write-back, and the budget of 153 cycles from the lookup's queueing
applies to the write-back instead of the grant. A speculative insert keeps its place in
the insert queue until its S8, so a bounce has somewhere to go back to.

`stash_study --speculative first` is that rule as stated, with the unreserved insert
ahead of the moves in the turn. It livelocks. A bounced insert is back at the head after
its S8 and takes the next turn again, so the moves that would free the full stash never
get one. The program stops a fill at four times its normal length and exits with status
1. With even arrivals 3 of 40 fills stopped, with Poisson arrivals all 40, one insert
having bounced 1.25 million times.

Three forms keep the moves going:

- once: the insert is granted unreserved ahead of the moves only once, and after a bounce
  it waits for its reservation as today;
- alternate: an unreserved grant takes every other turn while moves wait;
- behind: an unreserved grant only takes a turn that no queued move wants.

With even arrivals behind never grants at all in the 55 to 60 % step, since a full stash
always has its moves queued, and alternate made late verdicts worse (97 against 78 in
fills 1 to 40, with one insert bouncing 10 times). We ran once on all 160 fills. The 55 to
60 % step at 1.5 M new flows/s, with a verdict counted late when it would leave the engine
more than 188 cycles after its frame's allocation:

| Arrivals | Rule | Fills | Speculative grants | Bounces | Verdicts late (at S9) | Inserts held | Longest hold | Lookups late | Longest lookup wait | Evictions |
|---|---|---|---|---|---|---|---|---|---|---|
| even | today | 1-40 | 0 | 0 | 78 | 559 | 216 | 3 | 96 | 0 |
| even | once | 1-40 | 258 | 19 | 27 (15) | 19 | 118 | 0 | 81 | 0 |
| even | alternate | 1-40 | 279 | 86 | 97 (16) | 244 | 37 | 6 | 102 | 0 |
| even | today | 1-160 | 0 | 0 | 231 | 2,365 | 340 | 3 | 96 | 0 |
| even | once | 1-160 | 1,072 | 76 | 128 (68) | 76 | 317 | 20 | 106 | 0 |
| Poisson | today | 1-40 | 0 | 0 | 3,288 | 27,189 | 295 | 134 | 126 | 0 |
| Poisson | once | 1-40 | 9,036 | 700 | 2,613 (1,576) | 700 | 257 | 746 | 212 | 0 |
| Poisson | alternate | 1-40 | 2,417 | 499 | 3,346 (886) | 26,049 | 39 | 552 | 158 | 0 |
| Poisson | today | 1-160 | 0 | 0 | 12,353 | 104,853 | 310 | 861 | 175 | 0 |
| Poisson | once | 1-160 | 35,505 | 2,999 | 11,119 (6,683) | 2,998 | 257 | 3,285 | 215 | 0 |

Under once an insert is held only after its bounce, so the held column counts the
bounced inserts and their wait for a reservation. The rows of today repeat the figures of
the previous section exactly.

Once takes late verdicts at even arrivals from 1.4 to 0.8 per fill, far from zero. A
speculative verdict leaves about 40 cycles after the grant when the insert reads any slot
(S4 reads, the SRAM round trip, the merge and the loop), while the hold it replaces averages 26 cycles, so it only gains
on a long hold. Half the late verdicts that remain are speculative inserts that reached
S9 too late. The others are reserved grants, among them the bounced inserts, which
reach their grant after a wasted pass and a wait for a reservation. The stash is still
full while chains run, and one insert in eight needs an entry. The extra grants
also take turns from the ports. Lookups past the 92-cycle budget rose from 3 to 20 with
even arrivals and from 861 to 3,285 with Poisson arrivals, so with Poisson arrivals more
frames are late in all (14,404 against 13,214). Late lookups with Poisson arrivals vary a
lot between runs that differ only in a few grants (behind gave 698 in fills 1 to 40 with 8
speculative grants in the step, against 134 for today), so only the 160-fill figures
should be compared there. No rule evicted a flow, and no reserved insert found the stash
full.

To see the counts fire, `make stash-study` requires at least one bounce in
`stash_study --seeds 4 --poisson --speculative once` (72) and runs a wrong variant,
`--bounce full`, whose speculative insert bounces only when all four entries are in use.
A reserved insert behind it then found the stash full 7 times in 4 fills and evicted each
time, and the program exited with status 1:

```
$ stash_study --seeds 4 --poisson --speculative once --bounce full
inserts that needed a stash entry and found all 4 in use at S8: 7, inserts given back at S3 that needed one: 0
speculative grants: 1283, bounced at S8: 39
stash study: the stash reservation failed
```

Commands, each also with `--poisson`, and the first two with `--seed 41 --seeds 120`:

```
stash_study --seeds 40
stash_study --seeds 40 --speculative once
stash_study --seeds 40 --speculative alternate
stash_study --seeds 40 --speculative behind
stash_study --seeds 40 --speculative first
```

The card keeps the reservation to the write-back. Not run: any of these rules in the RTL,
the testbenches or the ordering models, loads above 60 % and other new-flow rates. The
study does not model the verdict bus, where a speculative verdict would queue behind
drops and grant verdicts, so its S9 figures are a lower bound, and its timing is the
fitted estimate described above.

## Answers deferred behind their insert, commit 80e25f0

The engine now gives a valid cookie's pass when its cookie check ends (commit af8e3d6), so a
held insert no longer delays its ACK. It delays the server's answer instead. The answer is
sent once the ACK has left the card, and if its lookup reaches S8 before the insert has
written back, it misses and is deferred into the insert queue behind every entry there. At
the head a re-lookup needs no stash entry and takes the turn like a ready insert, but only
up to age 124 (LOOKUP_DISCARD_AGE). An older one is discarded and its frame resolved late.

`stash_study --answers` models this. The ACK's verdict leaves at its cookie result
(write-back + 14), and the answer is allocated on the paired inside port 80 cycles later:
4 of verdict path, about 13 to the first bit on the pins, 43 for the ACK's preamble and 64
bytes, and about 20 for the answer's preamble and first word to reach the parser, from a
server that answers at once (`--answer-delay`). The inside port runs at line rate, so the
answer takes the slot of its next frame at or after that time, 0 to 50 cycles later, and
is queued 32 cycles after allocation like any lookup. An answer that finds its insert
written back hits and writes its digest. One that does not is pushed into the insert queue
at its cookie result, 14 cycles after its write-back. Port lookups past age 124 are still
granted by the study and counted, as before, so an answer late at S1 is counted but not
discarded. The timing is the fitted estimate described earlier in this record.

The 55 to 60 % step at 1.5 M new flows/s follows. At even arrivals nothing was deferred
below 55 %, and with Poisson arrivals 34 answers were deferred and 30 discarded between 40
and 55 %. Held-first is `--moves held-first`, a move every other grant while an insert
is held:

| Arrivals | S1 rule | Fills | Answers | Deferred | Re-lookups granted | Oldest at grant | Discarded | Answers late at S1 | Longest insert wait |
|---|---|---|---|---|---|---|---|---|---|
| even | present | 1-160 | 4,194,597 | 22 | 1 | 119 | 21 | 4 | 328 |
| Poisson | present | 1-40 | 1,048,664 | 390 | 23 | 124 | 367 | 95 | 357 |
| even | held-first | 1-160 | 4,194,601 | 0 | 0 | none | 0 | 1 | 146 |
| Poisson | held-first | 1-40 | 1,048,664 | 7 | 0 | none | 7 | 194 | 270 |

A deferred answer joined the insert queue at age 86 to 165 (present rule, even arrivals),
behind up to 9 entries with a held insert among them, so it had at most 38 cycles left.
Nearly every one was discarded. The ages of the granted re-lookups were 110 to 119 for the
one at even arrivals, and 90 to 99 (1), 100 to 109 (8), 110 to 119 (8) and 120 to 124 (6)
with Poisson arrivals. With the present rule about 0.16 answers per fill are late at even
arrivals (21 discarded and 4 late at S1 in 160 fills). Under the verdict at the insert's
grant the same fills had 231 late ACKs, 1.4 per fill.

Held-first removes the discards at even arrivals and nearly all of them with Poisson
arrivals, because it halves the longest hold (295 to 143 cycles). It makes the ports'
lookups later, though, mostly forged ACKs:

| Arrivals | S1 rule | Answers | Lookups late (legitimate) | Longest lookup wait at S1 | Inserts held, longest hold |
|---|---|---|---|---|---|
| even | present | off | 3 | 96 | 2,365, 340 |
| even | present | on | 25 (12) | 108 | 2,271, 295 |
| even | held-first | off | 88 | 118 | 1,083, 123 |
| even | held-first | on | 51 (13) | 110 | 1,055, 143 |
| Poisson | present | off | 134 | 126 | 27,189, 295 |
| Poisson | present | on | 666 (242) | 157 | 26,588, 254 |
| Poisson | held-first | off | 1,925 | 165 | 17,569, 134 |
| Poisson | held-first | on | 1,233 (425) | 138 | 17,028, 167 |

Legitimate lookups are hits, handshake ACKs and answers. Counting them with the discarded
re-lookups, held-first leaves 13 legitimate frames late against 33 at even arrivals, and
432 against 609 with Poisson arrivals. The answers make lookups later because each one
writes its digest back. A copy of the program whose answers did not write (not committed)
gave 0 lookups late and a longest wait of 89 cycles at even arrivals. Late-lookup counts
swing a lot between runs that differ in a few grants, as noted above, so the off and on
rows of held-first should not be read as answers helping.

`--require-answers` makes the program exit with status 1 when a re-lookup is discarded or
misses, or when no answer reached the engine. It fires on the present rule at both
arrivals and on held-first with Poisson arrivals, and passes on held-first at even
arrivals. On that passing case an answer allocated as the ACK's verdict leaves
(`--answer-delay 0`), too early for a real server, deferred 8 answers and discarded 6:

```
$ stash_study --seeds 160 --threads 15 --require-answers --moves held-first
answers 50331520, late at S1 1, deferred 0, re-lookups discarded 0, re-lookups that missed 0
$ stash_study --seeds 160 --threads 15 --require-answers --moves held-first --answer-delay 0
answers 50331520, late at S1 15, deferred 8, re-lookups discarded 6, re-lookups that missed 0
stash study: an answer's re-lookup was discarded or missed
```

`make stash-study` reports the answers of the present rule on fills 1 to 40 (9 discarded)
and requires `--answer-delay 0` to make the check fire (45 discarded). Since the present
rule fails the check on those fills as well, that case only shows the check firing. An
answer placed at its own time in place of the next frame (`--answer-slot own`) puts two
frames on a port closer than a frame time and made things worse: 35 discarded and 53
answers late at S1 in 160 even fills.

Commands, each also with `--poisson --seeds 40` in place of `--seeds 160`:

```
stash_study --seeds 160 --threads 15 --require-answers
stash_study --seeds 160 --threads 15 --require-answers --moves held-first
stash_study --seeds 160 --threads 15
stash_study --seeds 160 --threads 15 --moves held-first
stash_study --seeds 160 --threads 15 --require-answers --answer-slot own
```

Not run: held-first in the RTL or the testbenches, the deferral in the ordering models
(which do not cover it), answers from a server that takes time to answer (later answers
are deferred less), loads above 60 % and other new-flow rates. The study grants a port
lookup past age 124 where the card would discard it, so its S1 carries slightly more work
than the card's after a late lookup. The study has no scrubber and no flush.

## A re-lookup queue of its own, commit 73d31f9

Under this re-lookup rule a deferred answer no longer joins the insert queue. It waits in a
re-lookup queue of its own (up to 16 entries, each with the b0 and tag of its lookup), and
the head becomes eligible once no pending insert with its b0 and tag is still waiting for
its S1 grant. It does not have to wait for the write-back, because S8 order follows grant
order. The eligibility is a register, so a re-lookup is decided at the earliest two cycles
after its insert's take, and in the study also two cycles after it reaches the head of its
queue. An eligible re-lookup up to age 124 takes the next grant ahead of the ports, and a
stale one at the head is discarded. The card puts a flush and an urgent scrub ahead of it,
which the study does not have. Inserts and moves keep the present rule.

`stash_study --relookup own-first` models this rule. `--relookup own-turn` gives the
eligible re-lookup only the one-in-four turn, ahead of inserts and moves, to show what the
priority over the ports buys. The default, `--relookup fifo`, is the insert-queue rule of
the previous section, and its output for 160 even and 40 Poisson fills repeats that
section's figures line for line. The study's timing is the fitted estimate described
earlier in this record, and it still defers a missed answer at its cookie result, 14
cycles after its write-back.

The 55 to 60 % step at 1.5 M new flows/s holds 4.19 million answers in 160 even fills and
1.05 million in 40 Poisson fills. The fifo rows are the present rule of the previous
section:

| Arrivals | Re-lookups, moves | Deferred | Re-lookups granted, oldest | Discarded | Answers late at S1 | Longest insert wait | Lookups late (legitimate) | Longest lookup wait at S1 | Inserts held, longest hold |
|---|---|---|---|---|---|---|---|---|---|
| even | fifo, present | 22 | 1, 119 | 21 | 4 | 328 | 25 (12) | 108 | 2,271, 295 |
| even | own-first, present | 25 | 13, 120 | 12 | 0 | 356 | 2 (0) | 94 | 2,284, 295 |
| even | own-turn, present | 26 | 10, 123 | 16 | 0 | 356 | 2 (0) | 94 | 2,281, 295 |
| even | own-first, held-first | 0 | 0 | 0 | 1 | 146 | 51 (13) | 110 | 1,055, 143 |
| Poisson | fifo, present | 390 | 23, 124 | 367 | 95 | 357 | 666 (242) | 157 | 26,588, 254 |
| Poisson | own-first, present | 436 | 229, 124 | 207 | 67 | 378 | 459 (170) | 137 | 26,428, 249 |
| Poisson | own-turn, present | 403 | 169, 124 | 234 | 54 | 380 | 258 (92) | 127 | 26,873, 306 |
| Poisson | own-first, held-first | 7 | 0 | 7 | 194 | 270 | 1,233 (425) | 138 | 17,028, 167 |

The granted re-lookups were 80 to 89 cycles old at the grant (1), 90 to 99 (2), 100 to
109 (3), 110 to 119 (6) and 120 to 124 (1) under own-first at even arrivals, and 90 to 99
(1), 100 to 109 (2), 110 to 119 (5) and 120 to 124 (2) under own-turn. With Poisson
arrivals own-first granted 1, 47, 99, 56 and 26 in the same bins, own-turn 0, 9, 59, 69
and 32. Held-first keeps the longest hold at 143 cycles, so at even arrivals no answer is
deferred and the re-lookup rule never acts. With Poisson arrivals its seven deferred
answers were all past age 124 when deferred. Both runs print the same figures as
held-first under fifo. No re-lookup missed in any of these runs, and the re-lookup queue
never held more than three.

To see what still discards a re-lookup under own-first, the study reports each deferred
answer's age when it was deferred, the time from its insert's cookie result to the
insert's grant, and the answer's age when its re-lookup became eligible:

| Arrivals | Outcome | Deferred answers | Past age 124 when deferred | Past it only when eligible | Eligible in time | Insert held for stash room |
|---|---|---|---|---|---|---|
| even | granted | 13 | 0 | 0 | 13 | 13 |
| even | discarded | 12 | 10 | 2 | 0 | 12 |
| Poisson | granted | 229 | 0 | 0 | 229 | 223 |
| Poisson | discarded | 207 | 129 | 62 | 16 | 192 |

```
$ stash_study --seeds 160 --threads 12 --require-answers --relookup own-first
0.55  granted      13  past age 124 at deferral 0, only when eligible 0, eligible in time 13, insert held 13, queue most 1
      age at deferral      80-89:2 90-99:4 100-109:3 110-119:4
      insert wait          120-129:1 130-139:2 140-149:1 150-159:3 160-169:1 170-179:1 190-199:2 200-209:1 230-239:1
      age when eligible    80-89:1 90-99:3 100-109:4 110-119:5
0.55  discarded    12  past age 124 at deferral 10, only when eligible 2, eligible in time 0, insert held 12, queue most 1
      age at deferral      100-109:2 120-129:2 130-139:5 140-149:3
      insert wait          190-199:1 200-209:1 230-239:2 240-249:1 250-259:1 270-279:1 280-289:1 290-299:2 320-329:1 350-359:1
      age when eligible    120-129:1 140-149:3 150-159:1 160-169:1 170-179:1 180-189:2 190-199:1 210-219:1 250-259:1
```

Every discarded re-lookup at even arrivals belongs to an insert that was held for stash
room, and its insert was granted 190 to 359 cycles after its cookie result, against 120
to 239 for the granted ones. Most were lost before the rule could act, though, since 10
of the 12 answers were already past age 124 when they were deferred. A deferred answer is at
least 86 cycles old (32 to its queueing, its own pass and 14 to its cookie result), and
one whose lookup waited long at S1 or behind the reads of its pass reaches its deferral
too old for any re-lookup. With Poisson arrivals 129 of the 207 were past the limit when
deferred and 62 became eligible too late. The other 16 were eligible in time and still
discarded. A debug copy of the program (not committed) showed all eight operations in
flight at the discard in the three such cases it printed, and the queue also held up to
three re-lookups, so a head waiting for its own insert can block one behind it.

Own-first takes the late answers at even arrivals from 25 (21 discarded, 4 late at S1) to
12 and leaves no port lookup of a legitimate frame late. Own-turn discards 16. The
priority over the ports buys few re-lookups at even arrivals, and with Poisson arrivals
own-first discarded 207 against 234 (fills 41 to 80: 205 against 289) while making more
port lookups late than own-turn (459 (170) against 258 (92), fills 41 to 80: 480 (175)
against 416 (150)), though fewer than fifo in both sets (666 (242), 649 (225)). No rule
leaves every answer in time at the rated fill. Held-first is the only one with nothing
deferred at even arrivals, but it leaves one answer late at S1 and makes 51 lookups late
(13 legitimate) with a longest wait of 110 cycles, against 2 (0) and 94 under own-first.
Counting discarded re-lookups and late legitimate lookups together, 160 even fills lose
33 frames under fifo, 12 under own-first, 16 under own-turn and 13 under held-first, and
40 Poisson fills 609, 377, 326 and 432. What remains under own-first is set by the
inserts held for stash room and by the answers' age at deferral, not by where the
re-lookup waits.

`--require-answers` still exits with status 1 when a re-lookup is discarded or misses. It
fires on own-first at both arrivals and passes on own-first with held-first at even
arrivals. To see a miss, `--relookup-wait head` leaves the head of the insert queue out of
the search for a waiting insert, as a search that skipped a FIFO's output register would.
A re-lookup can then pass its held insert, and in fills 1 to 40 three did and missed,
where the correct rule granted six and discarded three on the same fills with none
missed. A discard age of 60 discarded all nine deferred answers. `make stash-study` runs
the head case on four Poisson fills (3 missed) and fails if no re-lookup misses.

```
$ stash_study --seeds 40 --threads 12 --require-answers --relookup own-first --relookup-wait head
answers 12582880, late at S1 0, deferred 9, re-lookups discarded 1, re-lookups that missed 3
stash study: an answer's re-lookup was discarded or missed
$ stash_study --seeds 40 --threads 12 --require-answers --relookup own-first --discard-age 60
answers 12582880, late at S1 1645, deferred 9, re-lookups discarded 9, re-lookups that missed 0
stash study: an answer's re-lookup was discarded or missed
```

Commands, each also with `--poisson --seeds 40` in place of `--seeds 160`, and the first
three with Poisson arrivals also with `--seed 41`. With 12 threads on a shared machine 160
even fills took 84 to 92 s, 40 Poisson fills 19 to 34 s and `make stash-study` 5.5 minutes.

```
stash_study --seeds 160 --threads 12 --require-answers
stash_study --seeds 160 --threads 12 --require-answers --relookup own-first
stash_study --seeds 160 --threads 12 --require-answers --relookup own-turn
stash_study --seeds 160 --threads 12 --require-answers --relookup own-first --moves held-first
```

Not run: the rule in the RTL, the testbenches and the ordering models, a flush or scrub
ahead of a re-lookup, loads above 60 % and other new-flow rates. Late-lookup counts with
Poisson arrivals vary a lot between seed sets, so they compare the rules only roughly.

The RTL of this rule (commit b304b2e) did not route: router2 diverged on all four seeds
(place and route run record). The engine keeps the insert-queue rule, the fifo rows
above, so the figures that hold for the card are those of the previous section: at
even arrivals about one answer in 8 fills deferred and discarded when its server answers
at once, and many more with Poisson arrivals.
