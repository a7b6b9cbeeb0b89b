# Flow engine timing, out of context

The engine runs on core_clk at 75 MHz inside the full design, where it sits in the
upper middle of the die and is fed from lanes on both edges. Out of context we first
asked for 100 MHz on speed grade 7 (LFE5U-85F, CABGA554, `--placer static`), a third
above its clock. The routed full design (runs/pnr.md) lost far more than that inside the
engine, so from r10 on we aim for 105 MHz on both seeds. Each run below synthesizes with
`synth_ecp5` and places and routes seeds 1 and 2 side by side, one thread each.

| Run | Change | Fmax seed 1 / 2 (MHz) | Worst path | LUT4 | FF | EBR | DSP |
|---|---|---|---|---|---|---|---|
| A | engine as first written | 56.9 / not run | S1 round robin, grant chain, grant_any fan-out, 17.6 ns (15.1 ns routing) | 15,480 | 8,935 | 64 | 24 |
| B | S1 grant from any waiting port | placement estimate 52.8, routing stopped unfinished | not reported | 19,018 | 8,935 | 64 | 24 |
| r1 | port holding registers, S1 decides every other cycle into one-hot takes, two-stage pre-merge, four-cycle loop with the merge decided a cycle ahead | 83.0 / 84.0 | valid-map block RAM output through a 32-way mux across the die; window-check pass into the stash enables | 14,500 | 10,647 | 64 | 24 |
| r2 | eight forwarding entries, one-hot winner mux | 82.7 / 86.8 | pass bits through the write-back decision into the move queue and stash enables | 11,796 | 9,823 | 64 | 24 |
| r3 | register beside every valid-map block, stash write enables from the winner | 89.1 / 85.9 | pass bits, winner (synthesized as a carry chain) and entry mux into stash data | 12,078 | 10,028 | 64 | 24 |
| r5 | no-hit write-back prepared a cycle ahead, winner as plain logic (committed) | 83.2 / 84.5 | pass bits through the hit decision into the write-queue data and stash enables | 12,066 | 10,216 | 64 | 24 |
| r6 | write-back registered a cycle after the window checks, next merge forwards from those registers; gather RAM and FIFO heads read into registers | 90.2 / 89.3 | pass bits, winner and the 8-way entry mux into the registered entry, 11.1 ns (8.9 ns routing) | 12,409 | 11,196 | 64 | 24 |
| r7 | only the one-hot winner registered, entry taken from the window check outputs at write-back, data of the previous slot write replaced before the window checks | 84.1 / 92.0 | read-queue count through the command handshake into the write-queue head load, 11.9 ns (9.6 ns routing) | 13,001 | 11,302 | 64 | 24 |
| r8 | write-queue pop no longer waits for the read side of the command mux (committed) | 98.0 / 88.9 | override select or copied server scale into the window checks' first-stage bounds, 10.2 and 11.3 ns (7.0 and 7.8 ns routing) | 13,426 | 11,302 | 64 | 24 |
| r9 | per-check copies of direction, server scale and override select, kept apart in synthesis; merge data select freed of the previous write-back's compare (commit 3425077) | 99.1 / 98.8 | a check's direction copy into its own first stage (seed 1); an override copy into its check's first stage with a 2.57 ns hop inside the check (seed 2) | 13,534 | 11,346 | 64 | 24 |
| r9b | r9 with the window-failure flag of each verdict (commit 3c10c09), rerun as the base of r10 | 97.4 / 98.6 | an override copy through its check's first stage into the 32-bit C4 bound, 10.27 and 10.14 ns | 13,381 | 11,349 | 64 | 24 |
| r10 | bounds formed per scale before the merge, checks only select and compare 11-bit values, scales loaded at the merge (commit 176ad81) | 107.0 / 94.0 | insert-queue pop through the storage address into the head register, 9.34 and 10.64 ns | 14,085 | 11,648 | 64 | 24 |
| r11 | FIFO entry behind the head read from a registered address (commit 5aa391e) | 101.8 / 99.9 | millisecond compare into the scrub credit enables (seed 1); valid-map read address into the collision logic of every block (seed 2) | 14,102 | 11,650 | 64 | 24 |
| r12 | one valid-map collision bypass per bank, millisecond flag registered (commit db374df) | 114.4 / 105.6 | port admission through the round robin into the take registers (seed 1); stash state through the no-hit plan into its registers, 9.47 ns (seed 2) | 13,858 | 11,518 | 64 | 24 |
| r13 | round robin from the held requests alone, move count test registered a cycle after the merge (commit 1ff242b) | 112.8 / 123.1 | response epoch check into the write enables of the gather RAMs, 8.86 ns with 7.43 ns routing (seed 1) | 13,970 | 11,523 | 64 | 24 |
| r14 | gather RAMs written a cycle late from held registers, bypass in front of the read register (commit 32d4dce) | 115.2 / 118.9 | insert reservation count (both seeds); the gather read register had moved to the address, see below | 13,942 | 11,317 | 64 | 24 |
| r15 | gather bypass after the read registers (commit 022fdc2) | 102.4 / 115.3 | S1 decision into the enable of the scrub-last flag, 9.77 ns with 8.04 ns routing (seed 1) | 14,270 | 11,678 | 64 | 24 |
| r16 | S1 state that only the next decision reads updated in the take cycle (commit 240d227) | 119.1 / 120.2 | port choice through the request holding enables (seed 1); a window check's pass through the winner into the stash write select (seed 2) | 14,263 | 11,682 | 64 | 24 |
| r17 | S1 discard by age, with each port's freshness flag registered a cycle ahead (commit 7315f3a) | 96.3 / not run | the arriving request's handshake through the time stamp mux, the age subtract and compare into the flag, 6 levels, 10.38 ns (7.43 ns routing) | | | 64 | 24 |
| r18 | the arriving and the held request's ages compared side by side, the results selected (commit a64aa80) | 120.9 / 113.5 | a window check's pass through the winner into the write-back address, 7 levels, 8.27 ns (seed 1); take of an insert through the reservation count, 5 levels, 8.81 ns (seed 2) | 14,068 | 13,235 | 64 | 24 |

LUT4 and FF counts are from `stat` after `synth_ecp5`; run B's routing was stopped with
60,825 of 98,449 arcs still unrouted. DSP is MULT18X18D (8 hash, 16 cookie). This Yosys
maps with abc9 by default, and r12 synthesized with `-abc9` given explicitly, as the
full-design flow does, gave the same cell counts and the same 114.4 / 105.6 MHz.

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

## Registered write-back (r6 to r8)

The four-cycle loop is kept. The decision cycle now only turns the pass bits into a
one-hot winner and registers it with the control outputs of the write-back. In the next
cycle the write-back takes the winning slot's entry from its window check's output
register, which still holds the same value because the checks' inputs (loop registers,
stash, epoch and a copy of the server scale taken at the merge) hold still until then. A
testbench assertion compares those outputs between the two cycles, and it fires when the
epoch is allowed to step inside the loop. A stash hit writes its check's output straight
into the stash. That write-back cycle is also the cycle of the next merge, so the merge
takes the previous slot write's valid bit from the write-back registers and replaces the
candidate's data with the latest entry register one cycle later, in front of the window
checks. The SRAM write and the forwarding entry follow one cycle after the write-back, from
that register, which keeps the write ahead of every read that could see the new valid bit.
With the override disabled, two_directions gives model mismatches at once.

```
r6 seed 1:
clk-to-q  0.46  0.46 Source check[4].window.pass_TRELLIS_FF_Q.Q
routing   1.65  2.11 Net check_pass[4] (67,50) -> (67,32)
setup     0.00 11.09 Source commit_entry_TRELLIS_FF_Q_53.M
2.16 ns logic, 8.93 ns routing
r7 seed 1:
clk-to-q  0.46  0.46 Source read_queue.push_ok_LUT4_C_Z_TRELLIS_FF_DI.Q
setup     0.00 11.89 Source write_queue.head_TRELLIS_FF_Q_13.DI
2.33 ns logic, 9.56 ns routing
```

The crossing check of the routed full design (made from the engine of b41bc33) found a
15.9 ns distributed RAM path in core_clk. It starts at the operation table, which that
engine read without a register into the window checks. The operation table and the
address table have been read into registers since r1, but the gather RAM still fed the
merge mux, and every FIFO head (the read queue reached 13.1 ns in the full design) fed
logic directly. The gather RAM is now read a cycle ahead with the next merge id, each
FIFO has a head register loaded from its storage or from the push data, and the stash
origin and move count, which synthesis had put in a distributed RAM, are flip-flops. The
same check run on the out-of-context routing gives 7.49 ns (r6, through the stash move
count) and 2.18 ns (r7 seed 2, an insert-queue head bit), against 10 ns. The full
design was not routed again.

The scrub credit saturates instead of wrapping. Below about 4 ms per epoch each
millisecond adds more credit than one payment per cycle can take out, and the 21-bit
accumulator wrapped after a few milliseconds. An assertion checks that the credit never
falls on a millisecond tick, and it fired on the old accumulator in move_chains (from
2095507 to 260499).

The two_directions case had offered its second segment as soon as the first had left the
testbench queue. With the write-back a cycle later, a scrub burst kept both segments in
their holding registers together, the round robin took the answer first, and the model
agreed with the engine that it must miss. The case now waits until S1 has granted the
first segment, which is what its comment always assumed.

## Bounds per scale (r10 to r12)

In r9 the first stage of each window check still ran from the override select through
the entry mux, the scale logic and a barrel shift into a 32-bit adder, and in the routed
full design this was the core_clk worst path. Every bound of C1 to C4 is a segment value
plus a constant that depends on one scale, less a stored field with no bits below the
granule. We now form the segment's part for all fifteen scales from a head record read
a cycle before the merge (three tables of 11-bit values), and each check loads its
entry's scales at the merge. The first stage only selects, and the second compares 11
bits. The window_check module keeps its ports for the unit tests and builds the same core
with the tables in front of it, and a run with only this change gave 104.4 / 113.8 MHz,
limited by the fresh entry's own scale logic. Loading the fresh entry's scales at the
merge too made r10.

```
r9b seed 1:
clk-to-q  0.46  0.46 Source check[3].slot.unit_override_TRELLIS_FF_Q.Q
routing   1.87  2.33 Net loop_override[3] (59,59) -> (57,33)
setup     0.00 10.27 Source check[3].window.s1_ack_floor_TRELLIS_FF_Q_31.DI
3.23 ns logic, 7.04 ns routing, 5 LUT levels and a 31-step carry chain
```

With the checks out of the way, three paths elsewhere in the engine came up in turn. The
insert queue's pop drove its storage read address, and that address fans out to about 55
distributed RAMs of the 217-bit queue. Every engine FIFO now reads the entry behind its
head from a registered address, and the pop only chooses the head's next value (r11).
The valid map's block RAMs read the old word when a write meets the read, which the
DP16KD does not promise across ports, so synthesis delayed every block's write and built
a bypass with its own address compare beside each of the 64 blocks. The map now delays
the bucket write itself and decides the bypass once per bank, the memories carry
`no_rw_check`, and 132 flip-flops went away. The millisecond compare of the scrub pacing
fed the scrub credit's enables and is now a registered flag (r12).

```
r11 seed 2:
clk-to-q  0.46  0.46 Source s3_present_LUT4_Z_C_TRELLIS_FF_Q.Q
routing   2.33  5.47 Net valid_map.generation[0].hash_bank[0].ram[0].port_b_address_TRELLIS_FF_DI_4_Q[2] (48,69) -> (25,73)
setup     0.00 10.01 Source valid_map.generation[0].hash_bank[1].ram[9].words.0.0_DOB1_TRELLIS_FF_Q.DI
1.92 ns logic, 8.10 ns routing
r12 seed 2:
clk-to-q  0.46  0.46 Source stash_data[1]_LUT4_C_Z_TRELLIS_FF_Q.Q
setup     0.00  9.47 Source planned_stash_bucket_TRELLIS_FF_Q_1.M
1.95 ns logic, 7.52 ns routing
```

Every step kept the S8 order. flow-test gave 9 passed with the same cycle of every case's
end and the same operation and event counts as r9b, and tb-short passed 17 cases.
datapath-test (3000 vectors) and model-rtl-check (299,999 window vectors against the
model) pass on the new window_check. New assertions check each check's loaded scales
against its entry at the first stage, the head record against the operation table at the
merge, the millisecond flag against its counter, and every valid-map read against a plain
array written at once (the unit testbench fills that array when it fills the map). Each
was seen to fail on a planted fault: a slot scale that ignores the override, a stash
scale taken before the write-back, a head record one operation ahead, a flag one cycle
early and a map without the bypass. A FIFO read pointer reset to the head instead of the
entry behind it failed stash_race and two_directions.

## Control paths (r13)

The two worst paths of r12 were decisions that do not need all of their inputs. S1's round
robin ran from the port holding registers only after the admission test (ready state,
credits, reservations), and the no-hit plan read the moving stash entry's move count
through its index before testing it against the limit of fifteen. The round robin now
looks at the held requests alone and admission only gates the pick, and the count test
and the next count are registered with the other choices a cycle after the merge, where
the stash holds still until the write-back. flow-test kept its cycles and counts.

The new worst path on seed 1 is the response check at S6. A response comes from the SRAM
controller's FIFO, and its epoch and tag compare drive the write enables of all 72
distributed RAMs of the gather store. Holding the responses one cycle at the engine's edge
was tried and not kept. flow-test then failed two_directions, because the extra cycle of
read latency kept the credit limit closed longer, two segments of a burst waited in their
holding registers together, and the round robin took the answer first, which the model
agreed must miss. The burst part of that case assumes that S1 grants segments from
different ports in the order they were offered.

## Gather store and S1 state (r14 to r16)

r14 writes the gather RAMs a cycle after the response, from registers, so the response
check drives four flip-flops instead of the write enables of 72 distributed RAMs. The
response still counts as received at once, so merges keep their cycles, and the read of
an entry being written takes the held response. Written as a mux in front of the read
register, that bypass looked to Yosys like a write-through read port, and it moved the
register from the read data to the address (`Extracted addr FF` instead of `Extracted
data FF` in the synthesis log). The merge then read every gather RAM's output directly,
and the data written in the cycle before reached the loop registers through the RAM's
write port, a path nextpnr does not time. r15 puts the bypass after the registers, so
the read is a plain registered one again, for about 330 LUT4 of muxes. An
assertion compares every gathered slot of a merging operation with a store written at
the response, and it fired on a store without the bypass.

r15's seed 1 fell to 102.4 MHz on the S1 decision, which also drove the enables of the
round-robin pointer, the service counter and the scrub-last flag. Only the next decision
reads them, and no decision falls in the cycle that carries out a grant, so r16 updates
them in that cycle from the take registers (with the chosen port and the service step
registered beside them). flow-test kept its cycles and counts through r14 to r16.

## Per-check copies (r8, r9)

Up to r9 the engine did not reach 100 MHz. The best run was r8 seed 1 at 98.0 MHz, but seed 2 of
the same netlist gives 88.9 MHz, so the spread between two seeds is larger than most
single changes. Before r6, every worst path in r3 and r5 started at a window check's pass
flip-flop and ended at the stash, write-queue or move-queue registers. In r8 both worst
paths end inside the window checks' first stage instead.

```
r8 seed 1:
clk-to-q  0.46  0.46 Source loop_override[1]_TRELLIS_FF_Q.Q
routing   1.35  1.81 Net loop_override[1] (69,72) -> (83,71)
setup     0.00 10.21 Source check[1].window.s1_ack_floor_TRELLIS_FF_Q_31.DI
3.19 ns logic, 7.01 ns routing
r8 seed 2:
clk-to-q  0.46  0.46 Source loop_wscale_TRELLIS_FF_Q_2.Q
setup     0.00 11.26 Source check[5].window.s1_seq_floor_TRELLIS_FF_Q_31.DI
3.42 ns logic, 7.84 ns routing
```

The first stage forms the 32-bit bounds from the entry's window scale, so the scale
select, the shift and a 32-bit subtraction sit behind the override mux and the scale
registers. Per-check copies of the override select and of the copied server scale would
let each check's registers sit beside it. LUT4 rose from 12,066 (r5) to 13,426 (r8), mostly
for the override muxes and the FIFO head registers, and FF from 10,216 to 11,302. Only
two seeds were run per step and the full design was not routed again with this engine.

Run r9 put copies of the direction, the server scale and the override select beside each
of the eight window checks. Yosys merged plain copies back into one register, so the copies
carry `keep`. Seeds 1 and 2 reached 99.1 and 98.8 MHz, one percent short of the 100 MHz
target. Two netlists with the same logic differed by up to 13 MHz on one seed, so the
remaining worst paths were set by how far the placer spread one check's logic rather than by
fan-out, which r10 removed by taking the arithmetic out of the checks.

## Open

r16 (commit 240d227) reaches 119.1 / 120.2 MHz on seeds 1 / 2, and seeds 3 and 4 of the
same netlist give 113.4 and 112.6 MHz, so every seed run clears 105 MHz by at least 7 %.
The worst paths of seeds 3 and 4 run from an override select into the move choices
(8.81 ns, 7.07 ns routing) and from a tag match through the winner into the write-back
address (8.88 ns, 6.95 ns routing). Each is six or seven levels with about 80 % routing,
and nextpnr reports only the worst path, so what lies behind each is not known. Only
seeds 1 and 2 were run for most steps, and the spread between seeds of one netlist (up
to 18 MHz in r15) is larger than most single changes. The full design was not routed with
this engine, and the make targets `flow-timing` and `ooc-flow_engine` still test against
100 MHz. LUT4 rose by 882 from r9b to r16 (the bound tables and their selects, the gather
bypass muxes, less the checks' adders and the valid map's collision logic), and FF by 333.
Responses are not held where they enter the engine: a register there fails the
two_directions burst, whose segments from different ports must be granted in the order
they were offered.

## Cookie verifier and hash (v1 to v3)

The routed full design of 3c10c09 (static placer, seed 1) met core_clk at 62.5 MHz, and
about 125 of its failing endpoints were in the cookie verifier, worst 15.1 ns against
13.33 ns. They were the first-round operand registers, fed in one cycle from the engine's
S9 request through the cookie subtraction, the slot compare, the 256-bit secret select and
the XOR, together with the copies of the secret and the selected flag. The sixteen
multipliers are spread along the multiplier rows, so those cones reach across the die. Out of
context we now ask 150 MHz of both units (`make ooc-cookie_verifier`, `make ooc-flow_hash`,
`OOC_SEED` 1 and 2), twice their clock.

| Run | Change | Verifier seed 1 / 2 (MHz) | Hash seed 1 / 2 (MHz) | Verifier LUT4 / FF | Hash LUT4 / FF |
|---|---|---|---|---|---|
| v0 | as merged (da5df87) | 138.5 / not run | 128.8 / not run | 1,125 / 1,728 | 559 / 567 |
| v1 | verifier in twelve stages, operand and product registers in fabric; hash sums as two pairs | 139.4 / not run | 133.4 / not run | 825 / 4,413 | 559 / 567 |
| v2 | multiplier input and output registers in the MULT18X18D | 212.0 / 202.0 | 123.4 / not run | 831 / 3,425 | 559 / 55 |
| v3 | hash product registers back in fabric, beside the adders, and its sums written as before | 222.3 / 223.2 | 144.3 / 137.9 | 825 / 3,425 | 567 / 311 |

Both units keep their sixteen and eight MULT18X18D. LUT4 and FF are from `stat` after
`synth_ecp5 -abc9`. Each four-product sum of the hash becomes carry-save logic and one
carry chain (32 CCU2C for both sums in every run), and v3 gave the same figures with the
sums written as two pairs, so the pairs were dropped again.

Yosys maps a multiply between registered operands into a bare MULT18X18D with every
`REG_*_CLK` at NONE and all 96 flip-flops left in the fabric (a 16 x 16 test module, read
back from the JSON netlist). The unregistered A to P path of the cell is 3.50 ns at speed
grade 7 in nextpnr's model, so with fabric registers on both sides one stage was the
multiplier plus two routes to and from the row:

```
v1 verifier seed 1:
clk-to-q  0.46  0.46 Source a_left[2]_TRELLIS_FF_Q_9.Q
routing  1.21  1.67 Net a_left[2][9] (68,35) -> (70,34)
logic  3.50  5.17 Source a_left[2]_MULT18X18D_A9.P1
routing  2.00  7.17 Net a_left[2]_MULT18X18D_A9_P9[1] (70,34) -> (70,49)
setup  0.00  7.17 Source a_product[2]_TRELLIS_FF_Q_1.M
```

`flow_multiply` now instantiates the MULT18X18D under `SYNTHESIS` with its A and B input
registers on CLK0 and, as a parameter, its own output register or a fabric one. Simulation
uses plain registers, and `make flow-multiply-test` runs both forms against the gate-level
model of the cell, which now models the CLK0 input and output registers. It passes 20,001
vectors and fails every vector when told the latency is three. nextpnr times the path into
the A and B registers (a test module ending at `multiplier.A9` with 0.06 ns setup) and the
0.66 ns clock-to-out of P.

The verifier now takes twelve cycles instead of six. The inputs and both secret pairs are
registered on entry, so a check still uses the pair in force in the cycle it enters
(`make model-rtl-check` drives a new pair every cycle). Then come the cookie with the slot
match, the selected secret, slot and message, the multiplier input and output registers,
the pair sums, the totals, the second-round multipliers, the four sums, the MAC and the
compare. The second-round key is held in a four-stage copy of the selected secret, which
with the two pairs on entry is most of the 1,697 added flip-flops. The worst paths are now
a product into its pair sum (seed 1, 4.50 ns, 2.03 ns of it the route from the row) and
the cookie subtraction into the slot match (seed 2, 4.48 ns).

The engine holds each miss in a four-entry queue until its result returns. A miss leaves
S9 only at a write-back, and write-backs are at least four cycles apart (the loop-spacing
assertion), so at most three misses are waiting when the next one is pushed. The queue
would fill only at sixteen cycles. The engine was not changed.

The hash cannot take a fourth stage without the engine, whose S2 delay line is three
registers long and meets the hash outputs at S3. Within three stages, the operands are
registered in the multipliers and the products in fabric, so the last stage starts beside
the adders. With the products in the multipliers (v2) the route from the row moved into
that stage and it fell to 123.4 MHz.

```
v3 hash seed 1:
clk-to-q  0.46  0.46 Source round[0].y_multiply.product_TRELLIS_FF_Q_5.Q
setup           6.93 Source b1_TRELLIS_FF_Q_14.M
2.96 ns logic, 3.95 ns routing
```

### Full design, seeds 1 and 2

The design of bdc213f was synthesized (`make synth`, 27,575 LUT4, 35,416 FF, 24
MULT18X18D) and routed with `pnr/nextpnr.sh route` on seeds 1 and 2. We counted failing
core_clk endpoints per unit from the routing's SDF with the arrival propagation of
`scripts/check_crossings.py` and the unit names of `scripts/placement_summary.py` (a
throwaway script, not committed). Its worst endpoint agrees with nextpnr's critical path
on both seeds (15.57 and 16.74 ns).

| Unit | Failing endpoints, seed 1 / 2 | Worst slack seed 1 / 2 (ns) | Worst endpoint, seed 1 |
|---|---|---|---|
| cookie verifier | 0 / 0 | +3.17 / +5.32 | `match_cur` into the 256-bit secret select |
| hash | 0 / 0 | +0.33 / +3.42 | a product register into `b1` |
| window check | 227 / 107 | -2.24 / -1.38 | `engine.s9_request` into a check's pass bit |
| lanes | 547 / 351 | -1.80 / -3.41 | |
| flow engine | 8 / 0 | -0.87 / +0.20 | |

| Clock | Seed 1 (MHz) | Seed 2 (MHz) | Target (MHz) |
|---|---|---|---|
| core_clk | 64.23 | 59.74 | 75 |
| clk125 | 96.48 | 86.19 | 125 |
| receive clocks | 136.5 to 155.5 | 113.5 (port 2) to above 125 | 125 |

The verifier no longer fails on either seed, against about 125 failing endpoints and a
15.1 ns worst path on the routing of 3c10c09, whose figures were not repeated here. On
seed 1 the hash passes by 0.33 ns only, because its last stage spans 20 rows between the
products beside the multipliers (rows 34 to 58 in that placement) and the outputs near
the valid map. The worst path of seed 1 starts at the S9 request register, which also
feeds the verifier, and spends 13.20 of its 15.57 ns in routing to the window checks.
That of seed 2 runs from port 2's quarantine flag into its hold buffer (16.74 ns, 14.77
ns routing).

### Checks

| Check | Result |
|---|---|
| `make model-rtl-check` | hash 299,998, window 299,999, verifier 299,989 vectors, 0 mismatches |
| `make flow-test` | 9 passed, 0 failed |
| `make datapath-test` | 3000 passed, 0 failed |
| `make model-test` | 16 passed, 0 failed |
| `make flow-multiply-test` | 20,001 vectors in each form, 0 failed |
| `make lint` | clean |
| `make tb-short` | 17 passed, 0 failed |

Every check above was run on the RTL of bdc213f. The short cases' worst frame latency moved by up to
0.15 us with the six extra verifier cycles (`make tb-short` on da5df87 and on bdc213f):

| Case | da5df87 (us) | bdc213f (us) |
|---|---|---|
| short-a | 1.750 | 1.758 |
| short-b | 1.544 | 1.553 |
| short-c | 1.848 | 1.997 |
| short-d | 1.475 | 1.475 |

`model-rtl-check` now requires exactly the number of results its latency allows, and it
fails with the six-cycle latency against the new verifier. `tb_datapath` waits twelve
cycles for a cookie result.

### Open

The hash misses 150 MHz out of context (144.3 and 137.9 MHz on seeds 1 and 2). Its last
stage is two levels of carry-save logic, one carry chain and the bucket fold, and it needs
a fourth register stage in S2, which belongs to the flow engine. In the routed full design
it passes by 0.33 ns on seed 1 and 3.42 ns on seed 2.

nextpnr does not time the path inside a MULT18X18D from its input to its output
registers. It is a multiply with no routing, and the same model gives 3.50 ns for the
whole unregistered cell against the 13.33 ns period, but no tool has checked it. The
gate-level model of the registered cell is our own reading of the primitive, not the
vendor's, and `make tb-gate` was not run with it.

## S1 with moves first in the shared turn and stash room (RTL of 3db2f4e)

The change to S1 for the stash (moves take the turn of the insert and move queues ahead
of inserts, an insert waits for a stash entry, a registered stash-room flag from the
entries in use and the inserts in flight) was timed out of context with `make
flow-timing` on seed 1 against the same run of a7e8f3d, whose engine is the release's:

| Commit | Fmax | Worst path | Levels | Logic / routing |
|---|---|---|---|---|
| a7e8f3d | 117.90 MHz | `take_choice` through `pick_port` and the port choice into a held request's load | 4 LUTs and 3 wide multiplexers | 2.07 / 6.41 ns |
| 3db2f4e | 121.43 MHz | `loop_fresh_scale_x` into the fresh entry's `s1_advance` adder | 3 LUTs, a multiplexer and a carry chain | 2.63 / 5.61 ns |

Both use 22 % of the slices' logic (18,950 and 18,931 combinational cells) and 15 % of
the flip-flops. The S1 path is no longer the worst, so nextpnr does not show its new
depth. Counted in cells on the synthesized netlists (Yosys `ltp` over the logic between
flip-flops that feeds each decision), the cones of `pick_insert` and `pick_move` are 6
cells deep against 11, `pick_port` 10 against 11, and all picks together 14 against 14.
The engine has not become deeper. Seed 2 was not run.

| Check on the RTL of 3db2f4e | Result |
|---|---|
| `make flow-lint` | clean |
| `make flow-test` | 9 passed, 0 failed; move chains: 4857 moves, longest chain 31, 109 evictions out of moves and 0 at insert, 34,289 cycles of inserts waiting for the stash |
| `make lint` | clean |
| `make tb-short` | 25 passed, 0 failed, DR-1 and DR-2 cases included |

## Margin on the S7/S8 scale paths and the valid map (RTL of acf5d4b)

The routings of c524259 and 6b8b00b left five engine paths within 5 to 10 % of the
core_clk period, all of them short in logic and long in routing. We cut the levels on
four of them without changing a cycle of the loop, the valid-map latency or the
forwarding.

The latest entry's scales (into `check[*].slot.latest_scale_x/y`, 7 levels in the
routed census) were formed from the full 72-bit slot entry that the write-back selects
from the winner's window check. The window check never changes an entry's client scale or
client side, so each slot's scale key (client scale, its compare with 15, client side) is
now registered from its check's entry while the loop runs, the prepared entry's key is
registered with the other write-back registers, and the winner's one-hot select only
picks one of these six-bit keys. `window_key_scales` forms the scales from a key. A new
assertion checks at every write-back that the selected key is the key of the entry
written. The merged candidate's data (`cand_data`, into `data_scale_x/y`) no longer
depends on the flush flag or the address compare: in both cases the candidate is empty or
replaced a cycle later, so only the pre-merge hit selects the data.

In front of the valid map, S2 now carries the decoded lookup kind, so the read address of
all 64 block RAMs is one multiplexer behind registers. Each block decodes its own bucket
write into a flip-flop beside it, so its write enable is one LUT. On the read side every
block clears its held word unless the read is its own, and the read word becomes the OR of
the bank's 32 held words where a 32-way multiplexer by a binary select was.

Levels come from `synth_ecp5 -abc9` of `flow_engine` and the method of
`tests/unit/lane/levels.py` (a copy under build/ that counts a MULT18X18D as a register),
worst endpoint of each group:

| Path | Levels before (8ef7433) | Levels after (acf5d4b) |
|---|---|---|
| winner into `latest_scale_x/y` | 6 | 4 |
| pre-merge hit or gather into `data_scale_x/y` | 5 | 5 |
| override and scale into the checks' first-stage bounds | 5 | 5 |
| held block words into `read_word0/1` | 5 | 4 |
| into the valid-map block RAMs (read address, write enable) | 2 | 1 |

Out of context (`make flow-timing`, seed 1, and the same commands on seed 2), both at
100 MHz:

| Commit | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|
| 8ef7433 | 124.66 MHz | 100.02 MHz | 14,056 | 13,254 |
| acf5d4b | 118.85 MHz | 118.72 MHz | 14,202 | 13,315 |

The worst paths show what is left. Before, seed 2 was limited by the no-hit plan (the
loop kind through the prepared stash entry, 6 LUTs, 10.00 ns with 8.27 ns routing), and
seed 1 by the override select of a check into its first-stage bounds (8.02 ns). After,
seed 2 is limited by that same override path and seed 1 by the flush's write-back through
the map clear start and the ready flag into `req_ready`:

```
seed 2  Source check[2].slot.unit_override  routing 3.76  Net loop_override[2] (35,61) -> (81,44)
        ... 3 LUTs into check[2].window.s1_ack_floor  8.42 ns, 1.29 ns logic, 7.13 ns routing
seed 1  Source write_back  retire_flush, table_ready enables, 5 LUTs into req_ready  8.41 ns
```

| Check on acf5d4b | Result |
|---|---|
| `make flow-lint`, `make lint` | clean |
| `make flow-test` | 10 passed, 0 failed, the log identical line by line to that of 8ef7433 |
| `make tb-case CASE=short-a` | 6 passed, 0 failed, DR-1 and DR-2 included, worst latency 1.932 us |
| `make model` | both models pass (667,848 and 1,100,599 states) |
| written-key assertion, planted | slot keys registered from the merged data instead of the check's entry: flow-test fails on the assertion at once |

The plant was made in a clean export of 51183f5, whose key logic acf5d4b keeps, under build/ and was not committed.

The override path into the checks' first stage is still five levels and is now the worst
path on one seed. Synthesis merges each check's override copy with the engine's
`loop_override`, which also selects the 72-bit loop entry, so the copy is placed away from
its check. Loading one scale register per check at the merge, with the override decided a
cycle ahead from registered bucket and order compares, would take out a LUT and the long
net, but it adds a level to the merge side, where the candidate's data scales are already
five levels. The flush path into `req_ready` (S1) and the no-hit plan into the prepared
stash entry were not changed. `make tb-short`, the full-design routing and the census were
not run.

## S1 take and port choice in four levels (RTL of cbf5f6c)

The routed full design of f376a39 (seed 1) missed core_clk at 60.9 MHz on a path that
lies wholly in S1, 16.41 ns with 13.96 ns of routing over nine nets, from the round-robin
pointer through the port choice and the grant's kind into the take registers. Out of
context the same path was 13 levels with five nets. On the full die a net costs 1.5 to
3.5 ns, so the S1 decision has to stay within about four levels between registers.

The grant cycle is unchanged, so no figure of the specification moves. Three things
were deep. The round robin walked eight steps from a 3-bit pointer, and the take was then
decoded from the chosen number. Each port now keeps a register of the ports that come
before it in the round robin, loaded in the take cycle from the one-hot take, and a port
is picked when it is fresh and none of those is. The take is that pick ANDed with a port
turn formed beside it from the admission, flush, scrub and queue state, which leaves the
fresh flags out. A first version found the first fresh port with one carry chain over a
mask of the ports after the pointer, and abc spread that over six LUT levels. The insert
and move queues' occupancy came from their counts through a compare, so S1 now keeps
registers of its own for "insert queue not empty", "move queue not empty", "scrub debt
not zero" and "scrub debt urgent", formed from the next state. The debt's flags select
among compares of the present debt by the payment and the scrub, because the payment
comes out of a 21-bit compare late in the cycle. The chosen port's number is now only
read by the checks, and synthesis drops it.

Levels are counted on the `synth_ecp5` netlists with the method of
tests/unit/lane/levels.py, in a copy that treats MULT18X18D as a register, over the
endpoints in the S1 lines of flow_engine.sv.

| | 75238b1 | cbf5f6c |
|---|---|---|
| worst S1 path | pointer into the take registers, 13 levels, 5 nets | held fresh flags through "any fresh" into `pick_insert`, 5 levels, 5 nets |
| S1 endpoints above 4 levels | 31 | 19 |
| of these, the move's target bucket | 13 at 5 levels | 13 at 5 levels |
| whole engine, endpoints above 4 levels | 590 | 672 |
| LUT4 / FF / CCU2C | 14,193 / 13,312 / 1,480 | 14,116 / 13,366 / 1,492 |

## The repairs: epoch copy, verdict at the insert's grant, deadline of queued inserts (RTL of b59f065)

`make ooc-flow_engine` on commit d709553 (RTL of b59f065, four stash entries), seed 1: core_clk
115.7 MHz against the 100 MHz target, 20,034 logic cells and 13,459 flip-flops (19,619 and
13,385 and 120.1 MHz for the first version of the verdict at the grant, commit e22262c, without the deadline of queued inserts). The operation's copy of the epoch is one 2-bit register loaded
at the merge, and the deadline of a queued insert is a 24-bit compare on the way to the
verdict register. With eight stash entries the same unit gave 113.2 MHz and 23,271 logic
cells, and the full design did not route (place and route run record).

## Closed-pair eviction (commit c582387, release run of fb7a2b9)

The closed-pair compare (four 21-bit tag folds beside the victim choice, registered with
it) adds one register level to the loop's preparation stage. `make ooc-flow_engine`, seed
1: 119.0 MHz against the 100 MHz target (115.7 MHz on d709553). In the routed full design
of seed 1 no flow engine endpoint fails, and the worst core_clk path is the engine's copy
of SERVER_WSCALE into the loop's scale register (12.91 ns, 11.68 ns of it routing).

