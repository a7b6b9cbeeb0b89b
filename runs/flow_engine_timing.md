# Flow engine timing, out of context

The engine runs on core_clk at 75 MHz inside the full design, where it sits in the
upper middle of the die and is fed from lanes on both edges. Out of context we therefore
ask for 100 MHz on speed grade 7 (LFE5U-85F, CABGA554, `--placer static`), a third
above its clock. Each run below synthesizes with `synth_ecp5` and places and routes seeds
1 and 2 side by side.

| Run | Change | Fmax seed 1 / 2 (MHz) | Worst path | LUT4 | FF | EBR | DSP |
|---|---|---|---|---|---|---|---|
| A | engine as first written | 56.9 / not run | S1 round robin, grant chain, grant_any fan-out, 17.6 ns (15.1 ns routing) | 15,480 | 8,935 | 64 | 24 |
| B | S1 grant from any waiting port | placement estimate 52.8, routing stopped unfinished | not reported | 19,018 | 8,935 | 64 | 24 |
| r1 | port holding registers, S1 decides every other cycle into one-hot takes, two-stage pre-merge, four-cycle loop with the merge decided a cycle ahead | 83.0 / 84.0 | valid-map block RAM output through a 32-way mux across the die; window-check pass into the stash enables | 14,500 | 10,647 | 64 | 24 |
| r2 | eight forwarding entries, one-hot winner mux | 82.7 / 86.8 | pass bits through the write-back decision into the move queue and stash enables | 11,796 | 9,823 | 64 | 24 |
| r3 | register beside every valid-map block, stash write enables from the winner | 89.1 / 85.9 | pass bits, winner (synthesized as a carry chain) and entry mux into stash data | 12,078 | 10,028 | 64 | 24 |
| r5 | no-hit write-back prepared a cycle ahead, winner as plain logic (committed) | 83.2 / 84.5 | pass bits through the hit decision into the write-queue data and stash enables | 12,066 | 10,216 | 64 | 24 |

LUT4 and FF counts are from `stat` after `synth_ecp5`; run B's routing was stopped with
60,825 of 98,449 arcs still unrouted. DSP is MULT18X18D (8 hash, 16 cookie).

## Causes and fixes

Run A lost most of its period in routing. The grant was decided from the ports' valid
lines through an eight-way round robin and then fanned out to every register the grant
touches. The ports now feed holding registers, S1 decides from registered state only into
one-hot take registers, and the grant is carried out one cycle later. S1 decides at most
every other cycle, which is still faster than the loop.

With S1 fixed, the S7/S8 loop was the limit, so it grows from three to four cycles:
merge into the loop registers, two window-check stages fed from those registers, then
write-back. At 75 MHz that is 18.75 M operations/s. The pre-merge against the forwarding
buffer is split into a compare stage and a select stage, which is safe because four cycles
between merges leave only the previous operation's change outside the buffer, and the
merge checks that latest entry itself. The loop-spacing assertion now requires four cycles.

Run r1 showed the valid-map read: a DP16KD without its output register has a 5.05 ns
clock-to-out, and the 64 blocks are spread over the die.

```
clk-to-q  5.05  5.05 Source valid_map.generation[1].hash_bank[0].ram[10].words.0.0.DOB1
routing   2.58  7.63 Net ...ram[10].words.0.0_DOB1[0] (116,46) -> (72,45)
routing   1.86  9.69 Net ...ram[11].words.0.0_DOB1_LUT4_D_Z[2] (72,45) -> (44,45)
```

Each block's output is now registered beside it (map read latency three cycles). The
forwarding buffer holds eight entries, since at most seven operations ahead of one write
back between its valid-map read and its merge, plus one for the lagging mark. That and a
flat winner mux took 2.7K LUT4 out.

## Open

The engine does not reach 100 MHz. In r3 and r5 every worst path starts at a window
check's pass flip-flop and ends at the stash, write-queue or move-queue registers.

```
clk-to-q  0.46  0.46 Source check[4].window.pass_TRELLIS_FF_Q.Q
routing   1.52  1.98 Net check_pass[4] (78,36) -> (78,19)
routing   1.80  7.58 Net check[7].window.pass_LUT4_A_Z[2] (88,27) -> (88,53)
setup     0.00 12.01 Source write_queue.storage.0.1$DPRAM_COMB3.WD
2.14 ns logic, 9.87 ns routing
```

The eight window checks are large and spread out, so their pass bits travel far before
the winner is known, and the winner then fans out to about 400 registers. Preparing the
no-hit case a cycle ahead (r5) did not help on these two seeds. The next step is a
registered winner: feed the window checks straight from the merge, register the winner
and its entry, and write back from registers, keeping the loop at four cycles. The
difference between r3 and r5 is within what two seeds can show. No run was made of the
full design with the new engine.
