# Murphi ordering models

Both models are in model/murphi and run with `make model` (rumur 2025.02.02, verifier C built with gcc -O2 -mcx16, two threads). `make model-faults` switches on each deliberate fault in turn and passes only if the checker stops on the expected error. The run below was made on the shared 15-core machine under a load average of about 12, so wall times are pessimistic.

| Model | Size | States | Rules fired | Wall time | Result |
|---|---|---|---|---|---|
| sram_messages | 2 ops, 2 SRAM words, 2 credits, FIFOs of 2, 4 epochs, 2 table resets per path | 667,848 | 1,983,300 | 6.3 s | pass, liveness proved |
| pipeline | 2 buckets of 2 slots, 3 ops in flight, 1 tracked flow, 1-entry stash, 2 insert-queue reservations | 830,070 | 4,448,965 | 77.1 s | pass |

## Message model

The flow engine issues reads against credits into the command FIFO, gathers the responses by tag and epoch, and writes back in S8 order. The SRAM controller executes commands one at a time in queue order. A table reset can start on either side, and the other side joins before either is released. Each rule is one step of one clock domain, so every interleaving of the two clocks is covered. The checks are: a response is delivered only to the operation that issued it (a ghost instance bit per slot), every read returns the last write before it in command order, credits plus the reads of the current epoch in flight always add up to the credit limit, and from every state the table can drain back to idle with every credit returned (a rumur liveness property).

With the group reset the epoch compare in S6 is never needed. Both FIFOs are empty once both sides have been in reset, and the controller's read pipeline is cleared, so no response of an older epoch can reach S6. Turning the compare off still passes. The compare only matters when a reset reaches one side alone, which the next two counterexamples show.

| Fault | Error found | Counterexample |
|---|---|---|
| clk125 side reset alone (RESET_MODE=SRAM_SIDE_ALONE) | credit count differs from the reads in flight | admit an op reading word 0, issue the read, reset and release clk125. The read is gone and its credit never returns. |
| core side reset alone, no epoch compare | response for an idle operation slot | one read is executed and its response is in the FIFO, core_clk is reset and released, S6 takes the old response for slot 0, which is idle. |
| core side reset alone, epoch compare on | response FIFO overflow | an old response waits in the FIFO, the core reset restores both credits, a new op issues two reads, and three responses meet a FIFO of two. |
| controller parks writes and lets later reads pass them (POSTED_WRITES) | read missed an earlier write in command order | op 0 writes word 0, op 1 then reads word 0, the read is executed while the write is still parked and returns the old word. |

## Pipeline model

One rule is one core cycle. S3 admits an op, reads the live valid map and takes its S3 mark, S8 retires the oldest op, and S4 then issues the reads of the op admitted one cycle earlier behind the S8 write of the same cycle. The forwarding buffer logs every S8 slot change with its order, and the merge takes the newest entry at or after the op's mark, else the S3 bit and the SRAM word. The stash is searched at the merge. Inserts displace into the stash and queue a move, moves chain once and then evict, scrub clears any subset of a bucket's valid slots, and a flush flips the valid map, empties the stash and the buffer and blocks further flushes until the retired copy is cleared. The checks are that every merged slot equals the table left by the last S8, that a lookup finds its flow exactly when the flow is in the table and sees the last digest written (a ghost copy per flow), that the flow is in exactly one place among slots and stash, that ops of one flow retire in admission order, that reservations add up and every stash entry has a move pending, and that no state is stuck.

The model had to be cut down to stay under five minutes. Two scrubs per path gave 4.35 M states and 450 s, so it now allows one scrub, one flush and two inserts from other ports per path. The retired valid-map copy is only a "still clearing" flag, and rumur's liveness pass (longer than the search itself) was replaced by stuttering deadlock detection plus the leak invariants.

The model shows some margin in the write order. An S8 write may enter the command queue one full cycle late, behind the next cycle's S4 reads, and the model still passes (1,490,358 states, 144 s). The S3 mark is taken before the op's S4, so any write that is later than the mark is forwarded anyway. Two cycles late fails.

| Fault | Error found | Counterexample |
|---|---|---|
| merge ignores the forwarding buffer | merge saw a stale valid bit | a scrub of bucket 0 and a lookup are admitted back to back, the scrub clears the filler in slot 0 at its S8, and the lookup merges its own S3 bit for slot 0, which is still set. |
| stash read at S3 (design review, DR-1) | lookup missed a flow that is in the table | flow F is inserted into the last free slot, an insert of another flow and a lookup of F follow, the insert displaces F into the stash, and the lookup, whose S3 saw an empty stash, misses F. |
| S8 write two cycles late (DR-2) | merge saw stale slot data | an insert writes slot 1 at S8, a lookup admitted after it reads slot 1 before the delayed write is queued, and its mark excludes the insert's buffer entry. |
| S3 mark taken at S4 instead, with or without a one-cycle-late write | merge saw a stale valid bit | the scrub-then-lookup sequence above: the mark now includes the scrub's entry, so the lookup falls back on its stale S3 bit. |
| no insert-queue reservation for lookups (DR-7) | deadlock | three lookups of an absent flow miss with valid cookies, two inserts fill the queue, the third waits in S9, three more lookups fill the credits, S8 stalls behind S9, and the queued inserts can never be admitted. |
| flush busy only from its S8 | flush made a copy live before it was cleared | two flushes are admitted in consecutive cycles, the first flips the map, and the second flips back to the copy still being cleared. |
| S8 takes any op whose reads are back | S8 order differs from admission order | two lookups of F are admitted, and the younger retires first. |
| flush leaves the stash | invariant "every tracked flow is in exactly one place, or none once removed" | F is displaced into the stash by an insert of another flow, the flush clears the table, and F stays in the stash while no longer in the table. |

## Separate move queue and stash room, commit a7cf7d1

S1 now grants an insert only while the stash entries in use and the inserts in flight
leave an entry free, and moves have their own queue and hold no insert-queue reservation.
The pipeline model follows both. Moves may be admitted in any cycle, which covers the
card's rule of a move taking the shared turn ahead of inserts, and an insert that finds
the stash full is now an error instead of an eviction. The question the model answers is
whether an insert held for stash room can stall the pipeline: it cannot, and no insert
finds the stash full.

| Run | States | Rules fired | Wall time | Result |
|---|---|---|---|---|
| `make model`, sram_messages | 667,848 | 1,983,300 | 4.4 s | pass, liveness proved |
| `make model`, pipeline | 1,100,599 | 5,890,982 | 82.2 s | pass |
| `make model-faults`, NO_STASH_ROOM (inserts admitted without the room check) | 17,581 | 53,852 | 0.5 s | counterexample: two inserts of other flows are queued and admitted back to back, the first displaces a filler into the one-entry stash, and the second finds it full |

The other thirteen deliberate faults still give their counterexamples with the changed
model (`make model-faults`, 14 of 14, 91 s on the shared machine under load).

## Closed-pair eviction, commit a28a936

An insert whose four slots all hold entries of its own bucket pair now evicts its victim
at once instead of displacing it into the stash. The model has no tags and cannot tell a
closed pair, so an insert into four taken slots may now do either. The states reached are
the same as before, because every state after an eviction at the insert is also reached
through a displacement whose single move evicts, while more rules fire.

| Run | States | Rules fired | Wall time | Result |
|---|---|---|---|---|
| `make model`, pipeline | 1,100,599 | 6,181,274 | 97.3 s | pass |
| the same with the eviction branch's reservation release left out | 2,500 | 6,403 | 0.0 s | invariant "insert-queue reservations add up" fails, so the branch is reached |

`make model-faults` on main after the change (commit 02ce9fc's model) gave all 14
counterexamples again, NO_STASH_ROOM with 19,715 states. The release run of fb7a2b9 passed
`make model` with the same figures (104.8 s).

## Not checked

Neither model covers tag aliasing, window failures, entry ages, the S7/S8 loop length, the FIFO pointer synchronization delay or epoch wrap. The pipeline model has no table reset, and the message model has no forwarding. Each model's header lists what it leaves out. The counterexamples above become directed testbench cases.
