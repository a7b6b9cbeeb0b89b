# Top-level testbench

The testbench drives the real `ackf_top` in Verilator from C++. A femtosecond
scheduler runs eight RGMII PHY models on their own drifting receive clocks, the
PLL and oscillator clocks that the primitive models in `tb/prims/` report, a
pipelined NoBL SRAM model with board and pad delays, and an SPI host. The
scoreboard keeps the expected treatment of every frame. It replays every S8
retirement that the flow engine reports through DPI (`ACKF_TRACE`) into the
reference model in `model/` and compares result, slot and entry. It also checks
every frame that leaves the transmit pins: its bytes, its order, its preamble and
gap, and the 4 us bound from its last received byte to its last transmitted byte.
At the end of a phase it compares the per-port and engine counters with the
counts it expects.

## Targets

| Target | Cases | In CI | Wall time |
|---|---|---|---|
| `make tb-short` | short-a, short-b, short-c, short-d, short-overflow, capture, queues, deadline, in-phase, control, aging-admission, held-late-pass, two-move-chain-answer, three-move-chain-answer, two-insert-answer, two processes at a time | yes | see the README's Status |
| `make tb-long` | long-a, capture-shed | no | about 3.5 min |
| `make tb-in-phase` | in-phase with 10 ms of line rate (`TB_IN_PHASE_MS`) | no | about 80 s |
| `make tb-seen-to-fail` | smoke, capture, deadline, short-b, aging-admission and two-insert-answer with each injected fault, runner failure paths | no | about 30 min on a loaded machine |
| `make tb-full` | full, line rate on all eight ports, 100 ms | no | see runs/tb_full.md |
| `make tb-full-loaded` | full-loaded, a fill to the rated 314,573 flows, then 10 ms at line rate | no | about 27 min, see runs/tb_full.md |
| `make tb-held-seeds` | held-late-pass, two-move-chain-answer, three-move-chain-answer and two-insert-answer on seeds 1 to 3, failing while any run fails | no | about 4 min |
| `make tb-gate` | smoke on the synthesized netlist | no | see below |
| `make tb-4state` | Icarus, every control output known after reset | no | 30 s |
| `make tb-coverage` | tb-short's cases with line coverage, bar 90 % of rtl/ | no | about 3 min |
| `make tb-case CASE=name [SEED=n]` | one case | no | |

Each case is one process with one bring-up, and its phases are the named tests.
A case ends with `N passed, M failed` over its phases, and `tb/run_cases.sh` adds
them up. A case that crashes, times out or ends without that line counts as failed.

| Case | Phases |
|---|---|
| short-a | mixed traffic with receive errors, DR-2 two directions at every spacing, DR-3 tag collision, DR-1 insert and stash race, DR-10 flush then insert, DR-5 fast receive clocks |
| short-b | rx, tx, table and core reset alone in mid-traffic with an access right after, watchdog lapse and reference clock loss |
| short-c | quarantine-link-return, table-reset-during-flush-clear, connection-flood (DR-7), core-reset-epoch |
| short-d | bypass-and-return with learning on and off (DR-9) |
| short-overflow | hold-buffer-full, engine-overload, core-reset-under-reception (see Overload cases) |
| queues | table-reset-request-slices: a table reset under a flood of valid cookies staggered across the ports, with requests waiting in the request slices (DR-18); fifo-fill: the heaviest traffic for each FIFO between clock domains (see Overload cases) |
| capture | PHY and record interrupts, a rare reason under a flood, capture at line rate, core reset with records held, table unavailable, and capture-shed-short, 50 us of capture-shed (see below) |
| capture-shed | lookups shed or discarded under a flood of valid cookies on all eight ports for 150 us, and their records; outside CI |
| deadline | late-drop, late-pass, overload-105 (see Frame deadline) |
| in-phase | the design review's DR-17 load: in-phase-fill, in-phase-line-rate (see Frame deadline), 0.5 ms in tb-short |
| control | watchdog-lapse-core-reset and watchdog-lapse-card-reset (a lapsed watchdog stays lapsed across the reset, STATUS[4] and the relay pins, after one and after two WATCHDOG writes), watchdog-period-core-reset (a 1 ms period survives a core reset 0.3 ms in), watchdog-period-zero (relay pins sampled at every evaluation), secret-first-commit (zero-secret cookies fail before and after the first commit following a core reset, the first pair passes as previous after the second), oversize-abort-count (port counters 10 and 11 of a cut-through oversize SYN), transmit-reset-cut (eight transmit resets stepped 5 ns against clk125, each cut frame counted in port counter 11 and not in 10) and card-reset-cut (a card reset while every port sends), each cut frame ending in one byte time of TX_ER |
| aging-admission | five-inserts-answer, held-insert-answer, closed-nine, aging-epoch, held-in-time (see Aging and held inserts) |
| held-late-pass | five-inserts-answer, held-insert-answer, held-insert-late-pass (see Aging and held inserts) |
| three-move-chain-answer | nine handshake ACKs at one instant whose held inserts start chains of three moves, each server's answer and a client reply that needs the answer's update (see Answers behind chains of moves) |
| two-move-chain-answer | the same with chains of two moves, whose hold is printed and not required |
| two-insert-answer | two-insert-answer and two-insert-answer-late-pass: four new flows whose handshake ACK comes twice, so that two inserts of each wait at S1 when the server answers (see Two inserts of one flow) |
| long-a | connection-flood over 3 ms |
| smoke | a flow per link, a few frames each way, forged ACKs, ID, counters, relay drop |
| full | line rate on all ports, 64-byte frames, 90 % forged ACKs |
| full-loaded | fill: the line-rate mix of full, in which a forged ACK on an outside port gives way to a handshake ACK of a new 4-tuple whenever one is due at 1.5 M flows/s, until 314,573 flows are offered (`--fill-flows`, `--fill-rate`); loaded-line-rate: full's traffic on the filled table (`--time-ms`, default 10 ms) |

## Simulation settings

`tb/tb_top.sv` sets `LINK_GOOD_CYCLES` of `ackf_top` to 1500 (20 us at 75 MHz)
instead of the production 750000 (10 ms), so bring-up and a quarantine return take
microseconds. The production value is exercised by the `link_monitor` unit
testbench. The gate-level netlist is synthesized with the same value.

The SRAM model follows the usual NoBL timing: a read sampled at edge k drives its
data tCO after edge k + 1 and a write sampled at edge k takes its data at edge
k + 2. It adds the assumed figures of the SRAM timing budget: 4.0 ns from the
output register to the pad, 0.5 ns from the pad to the input register and 0.7 ns of
board trace each way. Contention is checked at the SRAM pins, with the SRAM's
drive window delayed and ours stretched by the worst skew between the drive enable
and the SRAM clock under the budget's ranges, for an assumed enable path of 2.0 to
4.3 ns. A write right after a read, with no idle cycle, then fails.

A transmit reset may lose the frames already in a TX FIFO as well as the one on
the wire, and a frame lost in a TX FIFO counts in neither port counter 10 nor 11
(specification, Resets). The testbench excuses those frames inside the reset
window.

A frame ended with TX_ER is compared with its received frame up to the byte that
carries TX_ER, because the PHY sends an error symbol in its place. The PHY model
keeps TX_ER for every byte time, so a case can require exactly one such byte time at
the end of a cut frame. A cut-through
frame cut by a reset can end on the pins before its own last byte has arrived, so
it is matched against the frame still on the receive pins.

A causally dependent frame of the traffic generator (a reply) is held until its
predecessor has left the card, that is until its last byte is on the transmit pins,
because a host can answer only what it has received. It does not wait for the
predecessor's lookup or insert at S8, since a segment that arrives after its flow's
handshake ACK has left the card must find the flow. A predecessor that is dropped
releases its reply when the drop is seen, and one that is never seen to leave or
drop releases it 100 us after its last byte. The case summary prints the longest time
from a frame leaving to its own insert.

## Overload cases

The case short-overflow offers more than a port can send or the engine can take.

| Phase | Load | Checked |
|---|---|---|
| hold-buffer-full | port 0 at +200 ppm against `clk125`, 64-byte frames with a 2-byte gap (74 byte times against the 80 that port 4 needs per frame) for 1.5 ms; port 4 at a quarter of the line rate the other way, a quarter of it forged ACKs | frames of port 0 dropped by their start deadline, as many as port 0 sends beyond port 4's rate (at most 8 fewer, at most 1 more), each seen to come after its deadline, the first 16 captured with reason 9 and the rest in counter 14, counters 7 and 15, no refusal, no shed lookup, the 4 us bound on both ports |
| engine-overload | valid handshake ACKs at line rate on all eight ports for 0.3 ms, a lookup and an insert each (23.8 M operations/s against the 18.75 M/s of the S7/S8 loop) | lookups shed or discarded at S1 under the drop policies, every ACK whose lookup was granted passing at its cookie result, engine counter 12 equal to the sum of counter 15, no refused verdict (counter 13), the 4 us bound |
| core-reset-under-reception | a core reset while a 1518-byte frame arrives on ports 0 to 3 (start of frame 3 us before the reset) and a 64-byte frame starts on ports 4 to 7 while the RX FIFOs are in reset | no part of a frame cut by the reset leaves after it, each short frame counts once in counter 4 and never leaves, the next frame of every port leaves whole |

A good frame that never reaches S8 and never leaves was shed by its parser (counter
8), resolved late after its lookup was discarded at S1 (counter 15), refused for
lack of hold-buffer room (counter 9) or truncated by an RX FIFO overflow (counter
4). The card counts these apart, but at the pins they look the same, so the
scoreboard counts them together and the case compares that count with the sum of
the four counters. A frame whose re-lookup was discarded had its lookup, so it is
known and is taken out of counter 15 for that sum, while engine counter 12 counts the
discard. Both phases keep the shed and late policies at drop. Every other
port and engine counter is compared exactly, and on the card's own figures every
good frame must count once in 5, 6, 7 or 9. The requirement's 4 us bound holds for
every frame at any load, so both phases check it on every port.

In hold-buffer-full the transmit side is what runs out. A frame that cannot start to
leave by its start deadline, 212 core cycles after its allocation, is dropped late
(counters 7 and 15, drop reason 9) although the model passes it and its lookup, if it
had one, stands in the table. The scoreboard accepts such a drop only on the ports
whose transmit side the phase overloads (port 0 here, and in fifo-fill), and only
when the next frame of the port starts on the pins at least 64 ns plus 212 core
cycles after the dropped frame's start of frame, because its first word cannot leave
the parser before its delimiter has arrived and the next frame cannot start before
the drop. A frame that the card drops earlier than that fails, and so does one
dropped on another port or in another phase. Counter 15 less those drops must equal
engine counter 12. The phase also checks that the drops number what port 0 sends
beyond port 4's rate of one frame per 80 byte times, less at most 8 frames that the
hold buffer and the transmit path hold before the first drop, so that a transmit side
left idle shows, and that nothing is refused, since no frame stays in the store
past its deadline.

The FIFO full flags are reached only through a reset. Every writer checks free
words before it writes: the RX MAC takes a frame only when the RX FIFO has room for
a maximum-size one, the hold buffer starts a frame only while the TX FIFO shows at
most 12 words (TX_AHEAD), and the SRAM command FIFO drains faster than it is filled. In
hold-buffer-full the RX FIFO does not fill at all, because the parser reads every
word at 2.4 times the line rate and refuses a frame that finds the hold buffer
full. What depends on the full flag is the RX MAC abandoning a frame when the RX
FIFO is reset under it, which core-reset-under-reception checks. With the flag
stuck at 0 (planted fault F002) the tail of each long frame leaves as a frame of
its own. The RX FIFO was in reset for a start of frame from 0.12 us before to
0.19 us after CS_N of the reset write rises, found by moving the start of frame
in 50 ns steps, and the short frames aim at 0.03 us after it.

The phase fifo-fill of the case queues gives each of those FIFOs the heaviest
traffic we can offer it outside a reset and checks the frames and counters: 1518-byte
frames back to back on ports 1 and 5 (port 5 200 ppm fast) for the RX FIFOs, port 0
8 % faster than port 4 can send for port 4's TX FIFO, and valid handshake ACKs at
line rate on all eight ports for the SRAM FIFOs. Port 0's excess is dropped by the
start deadline as in hold-buffer-full, so the phase requires such drops and no
refusal, and every frame of the phase must keep the 4 us bound. It compares counters
4, 8, 9 and 15 by their sum as short-overflow does and requires engine counter 12 to
equal the sum of counter 15, less the start-deadline drops. The fills it reached,
read in an instrumented copy, and why no full flag can be reached by traffic are in
`runs/queues.md`.

The phase table-reset-request-slices cannot see the request slices. It requires a
frame resolved late without its lookup on every port during its flood and lookups
discarded at S1 in the last 12 us before the reset, and after the reset no S8 record, lookup, insert or
discard while no traffic runs. Copies with a monitor showed six of the eight centre
slices holding a request at the reset on seeds 1 to 3 (`runs/queues.md`).

## Frame deadline

A lookup that never reaches S8 was either shed by its parser, whose request queue
was full (shed policy, POLICY[4], counter 8, drop reason 6), or discarded at S1 once
it was older than LOOKUP_DISCARD_AGE, in which case its hold buffer resolves the
frame late (late policy, POLICY[6], counter 15, drop reason 9, engine counter 12).
The scoreboard sees such a lookup when a later lookup of its port reaches S8, when
its frame leaves or is dropped without a verdict, or when 4 us have passed since the
frame's last byte, after which no verdict can count. From outside the two look
alike. Where the two policies differ, the frame's fate at the pins tells them apart;
where they are equal, a capture record with reason 6 or 9 tells, and otherwise the
frame counts as either. The counter compare then requires, per port, counter 8 to
hold the known sheds, counter 15 the known late frames, and the two together to hold
the frames that could be either. Engine counter 12 counts the discards of port
requests and of re-lookups, so it must lie between the known late frames and the same
plus the undecided frames. Over a phase without resets
it must equal the sum of counter 15 over the ports, less the start-deadline drops,
because the specification lets S1 grant only lookups whose verdict makes the
deadline. A lookup that reaches S8 after its frame was resolved without it therefore
fails, and so does a frame that the model passes but the card drops. The model never sees a lookup that did not reach S8.

The specification allows a granted lookup to miss its deadline only when every
operation reads four slots and the load is above the engine's rate of 15 M
operations/s at four reads. No case offers that load, and the scoreboard would
report it as a failure.

| Phase | Load | Checked |
|---|---|---|
| late-drop (deadline) | 40 flows opened on link 0, then one data segment of each back to back on port 0 and handshake ACKs with valid cookies back to back on ports 1 to 7, 15 operations per 50.4 core cycles against the loop's 12.6; shed policy pass, late policy drop | at least one frame of port 0 late; every late frame dropped and counted in 15 and 7; its capture record with reason 9, port, status, length and bytes, in drop order, and counter 14 for those beyond 16; the next segment of every flow each way passes on its lookup; every counter |
| late-pass (deadline) | the same burst with shed policy drop and late policy pass | every late frame leaves, counts in 5 and 15, and leaves between 2.4 us and 4 us after its last byte (no earlier than its deadline allows) |
| overload-105 (deadline) | every port at line rate for 0.3 ms, a share of handshake ACKs with valid cookies (two operations each) among forged ACKs (one each) that asks for 1.05 times the loop's rate at the simulated `core_clk` | operations lost (lookups shed or discarded, two for a valid cookie) equal the excess over the loop's rate within 0.5 % of the offer plus 40, each port's loss within half of an eighth of the loss plus 10, the 4 us bound, every counter |
| in-phase-fill (in-phase) | 32 live flows, then fillers planned with a copy of the model so that all four candidate slots of every live flow are taken, one at a time | the card holds the planned table |
| in-phase-line-rate (in-phase) | all PHY clocks at 0 ppm without drift, every port at line rate from the same instant, data of the live flows both ways, a handshake ACK of a new flow in place of an outside data frame at 1.5 M flows/s | no lookup shed or late, no legitimate segment dropped, at least 3.9 SRAM reads per lookup of a live flow, the 4 us bound, every counter |

The overload bound counts the operations the loop serves from the first frame's
start to the last frame's end at four cycles each. Requests still waiting at the
end, up to 124 cycles on each port, are served after it, which the fixed 40 of the
tolerance covers. A frame resolved without its verdict counts as lost, also when its
lookup reached S8 too late or its re-lookup was discarded. A deferred lookup costs one
operation more for its re-lookup, and the phase prints how many were deferred. full,
full-live, full-loaded and its fill fail on any lookup shed or resolved late.

Recorded runs on the RTL of commit 2dca6aa, seeds 1 to 3 (runs/shed_bound.md):

| Phase | Figures |
|---|---|
| late-drop | 54, 55 and 54 frames late over the eight ports, 7, 4 and 7 of them on port 0, none shed, every late drop captured with reason 9, every follow-up segment passed |
| late-pass | 54 or 55 frames late, every one left 3.04 to 3.06 us after its last byte |
| overload-105 | 5,900 operations offered against 5,618, excess 282; 338, 329 and 327 lost (5.5 to 5.7 % of the offer), none after a grant, the loop retiring 0.985 to 0.988 operations per four cycles |
| in-phase-line-rate | 0.5 ms, 5,952 lookups at 4.00 SRAM reads per live lookup, no shed, no late frame, no legitimate segment dropped, worst latency 2.050 us (the release RTL gives the same); 10 ms with `make tb-in-phase`, 119,040 lookups, worst 2.146 us |

## Verdicts and deferred misses

A valid cookie's pass, and a learning pass, leaves the engine when the cookie check
ends, as a drop does, and the flow's insert is pending from then until its write-back
at S8, holding the entry it will write. A first miss that meets a pending insert of
its b0 and tag not yet taken at S1 is checked against the entry of the newest such
insert (see Pending checks below). A first miss whose matching inserts have all been
taken goes round from the re-lookup slot. When both places of the slot are held and
its own cookie fails outside a learning interval, it gets no verdict and goes back into
the insert queue as a re-lookup instead. It reaches S8 again, as a LOOKUP of the same
port and handle, behind every entry that was ahead of it. The engine reports the deferral as `again` in its
cookie result. `tb/tb_top.sv` reports every verdict on the engine's bus, every insert
and re-lookup that S1 takes from the insert queue, every re-lookup discarded at the
queue head, and the engine's reset. Ages are taken from the frame's allocation, which
`tb_top.sv` computes at the port's take from the request's time, so a re-lookup's age
does not rest on the engine's own count. The scoreboard checks:

* a cookie result that is not a deferral puts its verdict on the bus in the next
  cycle, a pass for a valid cookie or a learning miss and a drop otherwise, and any
  other verdict is a hit's pass, which a frame whose lookup waits for its cookie
  result or its re-lookup cannot have;
* every verdict leaves the engine at most 188 cycles (VERDICT_DEADLINE less
  VERDICT_PATH) after its frame's allocation;
* the insert queue grants and discards its entries in the order the cookie results
  pushed them, inserts retire at S8 in that order, and an insert retires only after
  its take;
* a re-lookup is granted at an age of at most 124 (LOOKUP_DISCARD_AGE) in the cycle
  of the decision, a cycle before the take, and discarded only past it;
* a re-lookup reaches S8 after its take, after every insert it was deferred behind,
  and before its frame is resolved, and its result is judged like a lookup's: a hit
  passes, a miss goes to the cookie check again and is never deferred a second time.

The deferral itself is checked against the pending inserts that the scoreboard keeps
from the cookie results and the S8 retirements, with b0 and tag from the reference
model's hash of the key at S8. The engine compares a miss with the inserts pending in
the cycle after its write-back (specification, Verdicts). An insert whose cookie result
came before the miss's write-back, and whose own write-back comes after it, was pending
in that cycle, so the miss must be checked against its entry or deferred. S1 had taken
such an insert when its take came no later than the miss's write-back. An insert is
pending from the second cycle after its cookie result, so one whose cookie result came
in the very cycle of the miss's write-back is not yet pending in the compare cycle and
must not change the miss's treatment. No insert written back before the miss counts
either. The case summary counts the misses beside such a boundary insert. An earlier
wording of the specification made the insert pending a cycle sooner, and the
testbench then allowed such a deferral without requiring it. None came up in tb-short
or tb-full (seed 1, testbench of commit 7dc8e6d).

A miss whose matching inserts had all been taken at S1 by the cycle after its
write-back goes round at once from the engine's re-lookup slot, without its cookie
result, which the engine then reports with `again` equal to 2 and ignores. The slot
holds two such misses in order, each from its S9 until S1 takes or discards it, and S1
takes or discards them in that order. A miss finds room at its S9 when fewer than two
misses hold the slot, and also when S1 takes the older of two in that very cycle. A
discard frees its place a cycle later. A miss that finds both places held is decided
as if an insert were still to come: it is deferred into the insert queue unless its
own cookie passes. This is the only way into the insert queue for a miss. The
scoreboard keeps the slot's occupants from the takes and discards, which `tb_top.sv`
reports apart from the queue's, and checks that:

* a first miss whose matching inserts had all been taken goes round from the slot,
  whatever its cookie, when it found room there at its S9;
* a miss that goes round met at least one insert of its b0 and tag pending after its
  write-back, every such insert had been taken by then, and it found room at its S9;
* each take or discard from the slot is of its oldest miss still held;
* the ignored result gives no verdict and no insert while still counting in engine
  counter 3 or 4, and the slot's take or discard follows the rules above.

An insert whose cookie result came in the very cycle of the miss's write-back does not
count for the slot either. The case summary counts the misses
sent round in the cycle in which an occupant left the slot, and the misses with every
insert taken that found both places held. The flow engine unit testbench checks the same
rule from the slot's takes and discards, which it reads before each clock edge, and its
injections slot-held and slot-unused in `make flow-seen-to-fail` show both checks
failing.

On the RTL of commit 3f41581, with the testbench of commit 793305c, tb-short on seed 1
deferred 19 misses, all of them from the slot and one (in held-late-pass) in the cycle
its occupant left it, and no miss found the slot held. With the unit testbench of commit
e1b236c, `make flow-test` sent 45 misses round from the slot, 7 of them in such a cycle,
and 1 miss found the slot held. On the RTL of commit 8c7cbdb, where a miss took the slot
only when it was empty, the first check fails on real traffic, and the second is seen
to fail only through its injection (Seen to fail). With the testbench of commit f444024,
held-late-pass fails on seed 1 with `the cookie result of frame 580 (port 2, ...) was
acted on (again 1), but its miss had all 1 inserts of its b0 and tag taken at S1 and
found the re-lookup slot free at its S9 (frame 579 (port 1, ...) left it in that
cycle)`, which is the answer of set 6 (Aging and held inserts), while seeds 2 and 3
pass. The deferral case of the unit testbench fails on seven misses of port 0 in the
same way (`make flow-test`, 22 passed, 1 failed).

A frame whose re-lookup is discarded, or that is resolved while its re-lookup still
waits, is resolved late by the late policy: counter 15, counter 7 and drop reason 9 when
dropped, and engine counter 12 at the discard. A re-lookup waits in the insert queue
behind held inserts, so it can be discarded only when it reaches the head, possibly
after its frame's deadline. A legitimate segment dropped that way fails, except in a
phase above the engine's rate. The case summary prints the worst verdict age, the
deferrals, the re-lookups granted with the oldest grant age and those discarded, and
the oldest insert grant. The insert grant ages are taken from the allocation cycle that
the insert queue carries. In tb-short on seed 1 (RTL of commit 7d5eef0, testbench of
7dc8e6d) 11 misses were deferred (2 in short-b, 1 in capture, 8 in aging-admission), 4
re-lookups were granted at ages 67 to 106 and 7 discarded, all of them in the two
held phases, and the oldest verdict left the engine at age 176 (deadline).

## Pending checks

The engine builds the entry of every pending insert from the segment at its cookie
result, as the insert used to build its fresh entry at S8, and `ackf_cookie_result`
names it by a serial counted from the engine's reset. A first miss that met one or more
pending inserts of its b0 and tag not yet taken at S1 is window-checked after S9
against the entry of the newest of those, the one with the highest serial, and
`ackf_pend_check` reports the serial, the result and the entry after the check. The
engine keeps its 20 pending inserts in a ring and finds the newest from their places
in it. An insert's place is its serial modulo 20, because the serials and the ring
restart together at the engine's reset, so when the ring has wrapped between two such
inserts the newer one has the lower place. The scoreboard prints the places.
A pass is the miss's verdict and updates the entry, and the insert then writes the
entry with its own epoch as age. It skips its own lookup, so it writes the entry as a
new entry even when the table already holds its flow. The miss's cookie result is
ignored and reported with `again` equal to 3. A miss that fails is an ordinary miss.

The scoreboard builds the same entry in the model at the cookie result, replays every
check there and compares the result and the entry, its age field only once a check has
passed, since no check sets the age before that. It also checks that:

* a cookie result creates an entry exactly when it is neither deferred nor ignored and
  its cookie passes or a learning interval is open, with the serials in order;
* a check comes only for a first miss that waits for its cookie result and met a
  matching insert not yet taken, names the entry of the newest of those inserts, and
  comes before that insert reaches S8;
* a passing miss gets exactly one verdict, a pass on the engine's bus after its check and
  before its cookie result, and the ignored result gives no verdict and creates no entry
  while still counting in engine counter 3 or 4;
* a failing miss is decided by its cookie result and is never deferred;
* every insert writes the entry that its own cookie result created;
* an insert whose entry a check passed on does not end as a hit, and the model's replay
  of it skips the lookup as well;
* a first miss that met a matching insert not yet taken and had no check fails,
  deferred or not, and so does one with a passing check that met two or more.

The last rule keeps every lookup checked against every earlier update: a miss that came
too early for an insert is either checked against a pending entry or, with its inserts
already taken, sent round from the slot or deferred. A flow with two inserts pending
can gather updates in both entries and is then held twice, and a later segment that
needs an update held in the other entry fails its check. The scoreboard's model makes
the same choice, so such a loss shows only as a legitimate frame dropped.

The engine's serials restart at its reset and the model's at the case's clear of the model table, which need
not come together, so the scoreboard maps one onto the other. The return of a passing
miss's insert-queue reservation is not observed.

In tb-short on seed 1 (RTL of commit 8c7cbdb) 2 misses pass a pending check, the ninth
answer of held-insert-answer and that of three-move-chain-answer, and none fails one.
With held-late-pass and two-move-chain-answer added (RTL of commit 3f41581, testbench
of commit 793305c) 5 pass and none fails: one in aging-admission, two in held-late-pass
and one in each chain case.
In tb-short on seed 1 (RTL of commit 62d8b3a, testbench of this section) 13 misses
pass a pending check and none fails one: one in aging-admission, two in held-late-pass,
one in each chain case and eight in two-insert-answer, all eight beside two untaken
inserts of their flow. Of the 19 misses sent round from the re-lookup slot none took its
second place and none found both places held, so the rules of the second place are
seen to fail only through the injections slot-held, slot-missed and defer-missed.
A copy of three-move-chain-answer that also sends a forged ACK on the ninth flow's
4-tuple right behind its answer showed the failing path on seed 1: the ACK's check
failed against the entry the answer had updated, and the ACK was dropped at its cookie
result without a deferral, with every check passing.

The checks have injections of their own. The first seven were run by hand on
three-move-chain-answer, seed 1, and each failed the case with its check's message on
the testbench of the commit that added them. All ten now run in `make tb-seen-to-fail`
on two-insert-answer (Seen to fail), whose answers each meet two untaken inserts.

| Injection | Check that must fire |
|---|---|
| pending-serial | a created serial one higher: the serials in order |
| pending-uncreated | no entry reported for a passing cookie result: an entry for every pass |
| pending-insert | an insert's entry taken as one higher: the insert writes its own entry |
| pending-ineligible | the checked miss's untaken inserts taken as all taken at S1: a check only beside an untaken insert |
| pending-entry | one bit of a checked entry flipped: the entry against the model |
| pending-verdict | a passing miss's verdict taken as a drop: the pass verdict after the check |
| pending-missed | a miss with no matching insert judged as having one untaken: a check for every such miss |
| pending-newest | the oldest of two untaken inserts taken as the newest: the check names the newest insert |
| pending-several-lost | the check of a miss beside two untaken inserts taken as not reported: a check for such a miss too |
| pending-changed-hit | an insert whose entry a check changed, and whose flow the table already held, taken as ending as a hit: such an insert writes its entry |

## Aging and held inserts

The case aging-admission checks that a server's answer finds its flow however long
the flow's insert waits, that an insert held for a stash entry behind short chains is
still granted in time, that an insert into a closed pair of buckets evicts at once
without a stash entry, and that the aging epoch steps on its period while the loop is full.

| Phase | Load | Checked |
|---|---|---|
| five-inserts-answer | HASH_SEED4 equal to HASH_SEED0, five sets of five flows whose keys share b0, b1 and the tag, each set with its own client and server address; the first four flows of every set opened by valid handshakes, then the five fifth handshake ACKs at one instant on ports 0 to 4 (set i has its client on port i modulo 8), and each server's answer, 64 bytes with 4 bytes of data, on the paired port as soon as its ACK has left | each set's four slots taken by a closed pair after its opens; every ACK passes at its cookie result within its deadline and its answer starts within 0.5 us of the ACK leaving and passes; no insert granted after the stash filled and no stash entry used; engine counter 7 up by one per set, counter 6 (moves) and counter 12 unchanged, port counters 6, 7 and 15 unchanged; every counter against the model |
| held-insert-answer | nine open pairs, one per port and the ninth on port 0 right behind the first: two flows of the set in bucket b0 of bank 0 and two flows Y of other pairs in bucket b1 of bank 1, each Y behind two flows W that filled its own bank-0 bucket first, so nine displacing inserts meet the stash's four entries | the burst fills every entry and exactly five inserts are granted after that, each no earlier than the first entry given back; every ACK, the held ones included, passes at its cookie result within its deadline and leaves within 4 us of its last byte, its answer starts within 0.5 us of it leaving and passes, whether its first lookup hits or it is deferred behind the flow's insert and hits on its re-lookup, nothing is resolved late (port counters 7 and 15 of every port and engine counter 12 unchanged), and every insert reaches S8 with its flow in the model table; engine counters 0 to 7 and port counters 5 and 6 by those figures, a deferred answer counting once more in counters 0, 2 and 4, every counter against the model; each held insert's hold time and grant age and each answer's deferral and re-lookup grant age are printed |
| held-insert-late-pass | the burst of held-insert-answer on a layout of its own, with POLICY[6] set so that late frames pass, and POLICY back at 0x23 afterwards | as in held-insert-answer, so an ACK or an answer that passes only by the late policy fails on counter 15 and engine counter 12 |
| closed-nine | nine closed sets as in five-inserts-answer, laid out as in held-insert-answer | as in five-inserts-answer, with nine evictions |
| aging-epoch | EPOCH_PERIOD 1, at which the scrubs keep the S7/S8 loop full; a steady flow with a 4-byte segment every 50 us, from each side in turn, for 6.5 ms; a new flow at 0.9, 1.9, 2.9 and 3.9 ms, each on a bucket that the scrubber will reach 2.4 ms later | the age of the SRAM writes steps by one modulo 4, at least five times, each step 1 ms +- 60 us after the one before; every idle flow that the scrubber visits 2.06 ms or more after its insert is cleared by that scrub, at least three are visited, engine counter 8 rises by at least as many; no move in the phase; every counter |
| held-in-time | six open pairs on ports 0 to 5, each a random burst flow with two flows X of other pairs in its bucket b0 and two flows Y, each behind two W, in its b1, drawn again until the model copy ends the insert's chain after exactly one move; the burst and answers as in five-inserts-answer | each chain one move and no eviction in the model's play; the burst fills every stash entry and exactly two inserts are granted after that, each no earlier than the first entry given back; every ACK, the two held ones included, passes at its cookie result within its deadline, and its answer starts within 0.5 us of it and passes; engine counter 6 up by six, counters 7 and 12 unchanged, port counters 6, 7 and 15 unchanged; every counter against the model |

Before any frame is sent, each phase plays its burst on a copy of the model table,
one set at a time with its chain run to the end. A closed set's insert must evict at
once, and an open set's must displace into the stash and end its chain in a free
slot (two moves when the victim is a Y, three when it is a flow of the set, and
exactly one in held-in-time). The moves and evictions of that play are the expected
engine counters 6 and 7.

Five inserts into closed pairs at one instant still wait briefly at S1, because S1
counts the inserts granted and not yet written back against the stash's four entries.
The fifth is granted about 28 cycles after the fourth (grant ages 89 to 128 on
seed 1, testbench of commit ed5aaf7, `runs/aging_admission.md`), well within its deadline, so this is not counted as a held insert. An open
set's held insert waits for the first chain to end.

The requirements let no legitimate segment be dropped and no frame leave later than
4 us after its last byte, however long an insert is held. held-insert-answer and
held-insert-late-pass therefore require every ACK and every answer of the burst to
pass in time, with nothing resolved late, and check at the pins and the counters as
well as on the engine's bus. The answers are sent by the case as each ACK leaves
rather than by the traffic generator's reply rule, which releases a reply when its
predecessor is dropped, so a dropped ACK leaves its answer unsent and fails the phase.

On the RTL of commit fbe09c6 both phases failed on seeds 1 to 3. That engine gave a
valid cookie's pass at its insert's grant, and the five held inserts of
held-insert-answer were granted at ages 187 to 262 on seed 1 (211 to 303 on
seed 2, 215 to 286 on seed 3), 1.1 to 2.9 us after their cookie results, so all five
verdicts were withheld and their ACKs dropped late. Each insert reached S8 0.5 to
2.2 us after the stash gave an entry back (seed 1). In held-insert-late-pass the held
inserts were granted at ages 218 to 359, and their ACKs left by the late policy at most
3.07 us after their last byte and counted in counter 15 and engine counter 12. On
seeds 1 and 3 the ninth set's ACK left 1.9 and 1.4 us before its insert reached S8, so
its server's answer missed and was dropped.

On the RTL of commit 7d5eef0, which passes a valid cookie at its cookie result, and the
testbench of 7dc8e6d, every ACK of both phases passes at its cookie result at ages 86
to 116 on seeds 1 to 3, and the five held inserts are granted at ages 211 to 346. The
phases still fail on every
seed (see Open findings), now on the answers. An answer that reaches S8 before its
flow's held insert is deferred, as the specification requires, and its re-lookup
waits in the insert queue behind its own insert and behind any other held insert
ahead of it. An answer reached S8 at an age of 78 to 97 cycles (seed 1) and its cookie
result came 13 cycles later, so its re-lookup had 14 to 33 cycles left of the 124 that
S1 allows. Every re-lookup that waits longer than that is discarded, and its answer is
dropped late, or under the late-pass policy leaves late and counts in counter 15 and
engine counter 12.

| Seed | Phase | Held inserts, grant ages | Answers deferred | Re-lookups granted (age) | Re-lookups discarded | Result |
|---|---|---|---|---|---|---|
| 1 | held-insert-answer | sets 0, 1, 2, 7, 8 at 215, 252, 274, 211, 289 | 3 | set 8 (106) | sets 1, 2 | 2 answers dropped, 10 failures |
| 1 | held-insert-late-pass | sets 0, 1, 2, 7, 8 at 260, 266, 274, 252, 346 | 5 | none | sets 0, 1, 2, 7, 8 | 5 answers late, 6 failures |
| 2 | held-insert-answer | sets 0, 5, 6, 7, 8 at 274, 213, 252, 266, 308 | 4 | set 8 (118) | sets 0, 6, 7 | 3 answers dropped, 14 failures |
| 2 | held-insert-late-pass | sets 0, 5, 6, 7, 8 at 261, 217, 221, 253, 301 | 3 | set 8 (109) | sets 0, 7 | 2 answers late, 4 failures |
| 3 | held-insert-answer | sets 0, 5, 6, 7, 8 at 276, 216, 253, 262, 301 | 4 | set 8 (111) | sets 0, 6, 7 | 3 answers dropped, 14 failures |
| 3 | held-insert-late-pass | sets 0, 1, 6, 7, 8 at 260, 266, 219, 253, 304 | 4 | set 8 (118) | sets 0, 1, 7 | 3 answers late, 5 failures |

Seed 1 shows both ways of losing the budget, behind another flow's held insert and
behind the flow's own (`ACKF_WATCH_QUEUE=1`, which prints every insert-queue event and
S8 retirement). In held-insert-answer the answers of sets 1 and 2 missed at S8 at 2774.789 and 2774.936 us, 5 and 12 cycles
before their own inserts, which S1 had already taken, reached S8. Their re-lookups were
pushed at 2774.963 and 2775.109 us behind the insert of set 8, which still waited for a
stash entry. That insert was taken at 2775.443 us (age 289), and in the next cycles
both re-lookups, now at the head, were discarded at ages 148 and 146. The answer of set
8, deferred behind that same insert, was taken right after it at age 107 and passed.
In held-insert-late-pass all five re-lookups waited behind the insert of set 8, which
was taken at 4464.460 us (age 346), the answer of set 8 behind its own insert and the
other four after their own inserts had been taken, and were discarded at ages 167 to
212, by then after their frames' deadline.

On the RTL of commit 6517ccf a miss whose own insert has already been taken at S1 goes
round at once from the re-lookup slot, and the testbench of that commit follows it.
held-insert-answer passes on seeds 1 to 3: 3, 4 and 4 answers are deferred and all
pass on re-lookups granted at ages 100 to 118, with the held inserts granted at ages
211 to 314. held-insert-late-pass, now in the case held-late-pass outside CI, passes
on seed 2 and fails on seeds 1 and 3 with one answer each, that of the ninth set,
whose insert is held until age 352 and 314. That answer waits for its own insert, so
no queue order would save it.

| Seed | Phase, RTL 6517ccf | Held inserts, grant ages | Answers deferred | Re-lookups granted (ages) | Discarded |
|---|---|---|---|---|---|
| 1 | held-insert-answer | 215, 252, 274, 211, 302 | 3 | 101, 108, 115 | none |
| 1 | held-insert-late-pass | 260, 266, 274, 252, 352 | 5 | 100, 100, 108, 97 | set 8 |
| 2 | held-insert-answer | 274, 213, 252, 266, 314 | 4 | 107, 100, 101, 118 | none |
| 2 | held-insert-late-pass | 261, 216, 220, 253, 306 | 3 | 107, 100, 110 | none |
| 3 | held-insert-answer | 276, 216, 253, 262, 307 | 4 | 109, 100, 102, 111 | none |
| 3 | held-insert-late-pass | 275, 253, 261, 267, 314 | 5 | 107, 100, 101, 120 | set 8 |

On the RTL of commit 8c7cbdb the ninth set's answer misses at S8 while its insert still
waits for a stash entry, is checked against that insert's pending entry and passes there,
in both phases on seeds 1 to 3. The other deferred answers met an insert that S1 had
already taken and went round as before. held-insert-answer passes on seeds 1 to 3 and
held-insert-late-pass on seeds 2 and 3. On seed 1 held-insert-late-pass still fails with
the answer of set 6 on port 2 (handle 129). Its own insert (port 6, handle 188) was taken
at S1 at 4462.126 us and reached S8 at 4462.726 us, and the answer missed at S8 in
between, at 4462.460 us, so there was nothing to check it against and it was deferred.
In the cycle of its check the re-lookup slot still held the answer of set 5, which was
taken from the slot in that same cycle, so the answer went into the insert queue behind
the held insert of set 8 (port 0, handle 170). That insert was taken at 4464.020 us, at
age 352, and the re-lookup was discarded at age 215. The answer left by the late policy
and counted in port 2's counter 15 and in engine counter 12 (`ACKF_WATCH_QUEUE=1`).
Under the reset policy it would have been dropped.

| Seed | Phase, RTL 8c7cbdb | Held inserts, grant ages | Answers passed on a pending entry | Answers deferred | Re-lookups granted (ages) | Discarded |
|---|---|---|---|---|---|---|
| 1 | held-insert-answer | 215, 252, 274, 211, 302 | set 8 | 2 | 101, 108 | none |
| 1 | held-insert-late-pass | 275, 253, 261, 267, 352 | set 8 | 4 | 108, 99, 101 | set 6 |
| 2 | held-insert-answer | 274, 213, 252, 266, 314 | set 8 | 3 | 107, 100, 101 | none |
| 2 | held-insert-late-pass | 261, 216, 220, 253, 306 | set 8 | 2 | 107, 100 | none |
| 3 | held-insert-answer | 276, 216, 253, 262, 307 | set 8 | 3 | 109, 100, 102 | none |
| 3 | held-insert-late-pass | 260, 266, 219, 253, 310 | set 8 | 3 | 100, 108, 100 | none |

On the RTL of commit 3f41581 a miss may take the slot in the cycle in which its occupant
is taken or discarded, and from the commit after 0782609 only in the cycle in which it is
taken, because the discard term made the slot's wide enable miss core_clk. On seed 1 the answer of set 6 now goes round from the slot in
the very cycle in which the answer of set 5 is taken from it, its re-lookup is granted
at age 100 and it passes. With the testbench of commit f444024 held-late-pass passes on
seeds 1 to 3 and now runs in tb-short. held-insert-answer gives the same figures as on
8c7cbdb.

| Seed | Phase, RTL 3f41581 | Held inserts, grant ages | Answers passed on a pending entry | Answers deferred | Re-lookups granted (ages) | Discarded |
|---|---|---|---|---|---|---|
| 1 | held-insert-late-pass | 275, 253, 261, 267, 352 | set 8 | 4 | 108, 99, 100, 101 | none |
| 2 | held-insert-late-pass | 261, 216, 220, 253, 306 | set 8 | 2 | 107, 100 | none |
| 3 | held-insert-late-pass | 260, 266, 219, 253, 310 | set 8 | 3 | 100, 108, 100 | none |

In held-in-time every chain is one move, so the first stash entry comes back about
one move sooner. Its burst flows are random tuples found with the model's hash, not
colliding sets. Two flows X of other pairs share the burst flow's b0 and fill it
first, and Y and W flows as in held-insert-answer fill its b1. With equal ages the
victim is the first slot in circular order from the new tag's bits 1:0. An X victim
moves once into its own bank-1 bucket, which is free, while a Y victim meets its
full b0 and moves a W on. A draw is kept only when the model's play shows a single
move, and a set that finds none in 16 draws fails its set-up. With six sets two
inserts are held. On the RTL of commit 7d5eef0 (testbench of 7dc8e6d) both held ACKs
pass at their cookie results, at ages of at most 108, 80 cycles inside the 188
allowed, their inserts are granted at ages 146 to 151, and their answers find the flow
without a deferral.
The hold time runs from the cookie result to the grant.

| Seed | Held sets | Grant ages | Hold times | Held ACKs' verdict ages | Answers |
|---|---|---|---|---|---|
| 1 | 3, 4 | 147, 151 | 0.587, 0.587 us | 104, 108 | passed, none deferred |
| 2 | 0, 5 | 150, 146 | 0.587, 0.573 us | 107, 104 | passed, none deferred |
| 3 | 3, 4 | 147, 151 | 0.587, 0.587 us | 104, 108 | passed, none deferred |

After EPOCH_PERIOD is set back to 10000, the scrubs owed at a period of 1 (up to
1,023, and whatever the credit still pays) go on at the loop's rate for about 60 us.
aging-epoch therefore reads the counters only after a gap of 5 us between two scrubs,
and fails if the scrubber still runs at that rate 2 ms after the period was
restored. Before, the snapshot could come inside that run, and on seed 3 a scrub
that cleared two slots 25 us after the snapshot counted in the model alone (engine
counter 8 rose by 28 against the model's 30, testbench of commit 1f8061a).
At the period of 10000 the scrubber still pays about 26 scrubs at every millisecond
tick, every flow of the earlier phases is by then two or more epochs behind, and a
counter read takes 0.8 ms. Once held-insert-late-pass moved the phase 1.6 ms later, a
tick inside the closing read on seed 2 let a scrub clear two such slots after the
snapshot, and engine counter 8 rose by 56 against the model's 58. With the period
written 0 only for that read and 10000 after it, the same happened inside the
opening read of held-in-time (engine counter 8 up by 2 against the model's 0). The
phase now writes EPOCH_PERIOD 0, which stops the scrubber, before its closing read and
leaves it there, so held-in-time runs without scrubs.

With HASH_SEED4 equal to HASH_SEED0 the seed words s8 and s9 equal s0 and s1, so x
and y both contain the product (k0 ^ s0)(k1 ^ s1) of the port words. With the
addresses fixed, the port pairs (a ^ s0, (720720 / a) ^ s1) for every divisor a of
720720 give the same b0, b1 and tag. Since the tags are equal, every segment of a
set is window-checked against the other entries of its set too, and a segment that
passed on another flow's entry would hide the defect. The flows of a set are
therefore taken in rising order of their cookie's bits 23:21, so each handshake ACK
acknowledges more than any earlier entry's server has sent (C3 fails), and the fifth
flow's client ISN lies 16 MB above the others', so its answer acknowledges more than
any other entry's client has sent. A copy of the model table confirms both before
the first frame is sent. An open set takes three flows of this kind and looks for
its Y and W flows among random tuples with the model's hash, about 2^17 hashes for
each bucket match.

A step of the epoch shows in the first hit or insert after it. The steady flow writes
every 50 us, so a step interval can be seen up to 50 us off, and the tolerance adds
10 us for the clock of the millisecond tick. At EPOCH_PERIOD 1 the scrubber owes far
more buckets than the loop can serve, so it walks the table at one bucket per loop
turn (18.7 per us) and a flow on a random bucket would wait milliseconds for its
visit. The phase therefore places each idle flow where the scrubber will be 2.4 ms
after the insert, at the pace seen in the last 200 us of scrubs in the trace, and
the visit finds it two or three epochs behind.

Each check of the case's own set-up and measurements has an injection (`--inject=`
admission-order, admission-collision, admission-fill, admission-place,
admission-predict, admission-open, admission-pair, admission-answer,
admission-stash, admission-settle, admission-held, admission-inserted,
admission-ack-latency, aging-aim,
aging-age, aging-writes, aging-moves, aging-debt, and for held-in-time admission-one-move,
admission-chain, admission-in-time, admission-late-count), and each was seen to fire
its check once. They are run by hand, outside `make tb-seen-to-fail`. The checks of
the closed phases were seen to fail on the RTL and model of commit 464aa7b, where
five-inserts-answer ends with 12 failures and closed-nine with 26 (the model's
burst, inserts held, stash entries, late ACKs, engine counters 6 and 12, port
counters 7 and 15). Engine counter 7 gave one eviction per set there too, after
chains of 31 moves, so its compare was not seen to fail on its own, and the same
compare fires on the other counters. On the RTL of commit cbf5f6c the answer check
and aging-epoch were seen to fail (seeds 1 and 2): the burst of five-inserts-answer
dropped the answer of set 4 as a miss whose ack is no cookie, and aging-epoch wrote
age 1 from 0.35 ms on with engine counter 8 at 0.

| Injection | Check that must fire in held-in-time |
|---|---|
| admission-one-move | every draw rejected: no draw of 16 gives a one-move chain |
| admission-chain | one more move in the model's play: the chain of one move |
| admission-in-time | a held ACK's verdict taken as leaving at age 189: the ACK passing at its cookie result within its deadline |
| admission-late-count | engine counter 12 and port counters 7 and 15 of a held insert's port read one higher: their compare with zero |

The X, W and Y flows are placed by one routine, so admission-fill@held-in-time fires
its check on an X flow and admission-place@held-in-time on a Y flow. With the
testbench of commit 93a65c3 on seed 1 the four injections above, these two, and
admission-predict, admission-open, admission-pair, admission-answer,
admission-stash, admission-settle and admission-held limited to held-in-time, failed
that phase alone, with its own message first, and admission-fill and admission-place
without a phase still fire in held-insert-answer. admission-inserted takes a held
insert as never having reached S8, and with the testbench that added
held-insert-late-pass it fired the flow check of held-insert-answer on seed 1
(admission-inserted@held-insert-answer, `set 0: its insert never reached S8 or its flow
is not in the table`). admission-ack-latency adds 4 us to one ACK's time from its last
byte to its end on the transmit pins, and it fired the 4 us check of
five-inserts-answer and of held-insert-late-pass on seed 1.

## Answers behind chains of moves

The cases two-move-chain-answer and three-move-chain-answer hold inserts for a stash
entry on a table laid out with a random hash seed, and check that every server's answer
and the client's next segment find the flow. Each starts from power-up with random
HASH_SEED0 to 7, a random secret committed with its slot, FILTER_EN set, POLICY at its
reset value 0x23 (late frames dropped), every port up and EPOCH_PERIOD 0, so that every
flow keeps the same age. Nine new flows N, one per port and the ninth on port 0 right
behind the first, each find their four slots taken by flows of other pairs: two flows X
whose bank-0 bucket is b0(N), and two flows Y whose bank-1 bucket is b1(N), each sent to
bank 1 because two flows W had filled its own bank-0 bucket first. Every W is opened
first and then the X and Y flows, by one valid handshake ACK every 1.2 us, and all of
them are in the table before the burst.

With equal ages the victim is the first slot in circular order from the new tag's bits
1:0. In two-move-chain-answer every N has tag bit 1 set, so its victim is a Y, which
moves to its own full bank-0 bucket and displaces a W, which moves on into its free
bank-1 bucket. In three-move-chain-answer tag bit 1 is clear, so the victim is the X in
slot tag[0] of bank 0, whose own bank-1 bucket holds two more Y flows, each behind two
W, and every chain takes one move more. A copy of the model table plays each insert with
its chain before the first frame is sent, and a draw whose play is not such a chain is
drawn again (16 draws at most). The play is repeated on the live table after the opens,
in burst order.

The nine handshake ACKs (64 bytes) arrive at one instant. Each server answers as soon as
its ACK has left the card, and each client sends 4 bytes as soon as the answer has left.
The server's initial sequence number of every N lies at most 6 bytes below a granule edge
and its answer carries just enough data to cross it, so the client's segment, which
acknowledges that data, passes C3 only on the entry that the answer updated. The model
copy confirms this before the burst.

| Checked | |
|---|---|
| set-up | every burst flow's four slots taken by an open pair of one age after the opens, and each insert's chain of two or three moves with no eviction in the model's play |
| traffic | every ACK and every answer passes within 4 us of its last byte, every client segment hits, and nothing is resolved late (engine counter 12 and port counter 15 of every port unchanged), every counter against the model |
| chains | each insert's chain in the trace has the length of the play and evicts nothing, and engine counter 6 rises by the play's moves and counter 7 not at all |
| hold, three-move-chain-answer only | at least one answer missed at S8 before its flow's insert was taken at S1 and was older than LOOKUP_DISCARD_AGE (124 cycles) at that take |

The hold check keeps three-move-chain-answer from passing on a burst that holds no
insert long enough to matter. An answer that misses behind an insert taken at S1 before
the answer is 124 cycles old is granted in time as a re-lookup on any engine.
two-move-chain-answer keeps its original input, whose chains of two moves never hold
an insert that long. It checks the traffic: all nine ACKs and every answer pass within
4 us of their last byte, each client's segment passes on the answer's update, and
engine counter 12 and port counter 15 stay at 0. It prints the hold without requiring
it. Both cases print for each set the insert's grant
age at S1 and its wait from the cookie result, the chain's length and the answer's age
at its insert's take, and a summary line with the grant ages and the ninth answer's age
at its insert's take.

| Case, RTL | Seed | Insert grant ages (cycles after the cookie result) | Ninth answer's age at its insert's take | Result |
|---|---|---|---|---|
| two-move, 0662d33 | 1 | 88 (3), 92 (2), 96 (2), 100 (2), 187 (85), 191 (85), 195 (85), 199 (85), 254 (167) | 83 | failed the hold check that it then had, and nothing else; the ninth answer passes on its re-lookup |
| two-move, 0662d33 | 2 | 89 (2), 93 (2), 97 (2), 101 (2), 187 (84), 191 (84), 194 (84), 199 (84), 256 (171) | 87 | the same |
| two-move, 0662d33 | 3 | 89 (3), 93 (2), 96 (2), 101 (2), 188 (86), 193 (86), 196 (86), 201 (86), 255 (169) | 86 | the same |
| two-move, 8c7cbdb | 1 to 3 | as on 0662d33 | 83, 87, 86 | passes with the testbench of commit f444024 (it failed the hold check before), the ninth answer passing on its pending entry |
| two-move, 3f41581 | 1 to 3 | as on 0662d33 | 83, 87, 86 | passes, as on 8c7cbdb |
| three-move, 0662d33 | 1 | 97 (2), 101 (2), 255 (152), 263 (156), 271 (160), 279 (164), 89 (2), 93 (2), 369 (283) | 190 | the ninth answer's re-lookup discarded, the answer dropped late and no client segment sent, engine counter 12 and port 4's counter 15 up by one (5 failures) |
| three-move, 0662d33 | 2, 3 | 97, 101, 253, 261, 269, 277, 88, 93, 366 (280) on seed 2, the same within a cycle on seed 3 | 188 | the same |
| three-move, 8c7cbdb | 1 to 3 | as on 0662d33 | 190, 188, 188 | passes, the ninth answer passes on its pending entry at age 91, 89 and 89, and its client's segment hits |
| three-move, 3f41581 | 1 to 3 | as on 0662d33 | 190, 188, 188 | passes, as on 8c7cbdb |

Every chain had its expected length, two or three moves, with no eviction. The runs on
RTL 0662d33 used the testbench of commit 683d96f, which has the cases before the
scoreboard followed the pending check, and the current testbench cannot run that engine,
which reports no pending entries. The runs on 8c7cbdb and 3f41581 marked as passing used
the testbench of commit f444024 (the hold printed for two moves), the other runs on
8c7cbdb the testbench that added this section. With chains of two moves the first four
chains end about 85 cycles after the burst's cookie results, the next four inserts are
granted then, and the ninth waits for the fifth chain, about 170 cycles after its own
cookie result. Its answer comes only after its ACK has left the card, behind the first
ACK on port 0, so the answer is 83 to 87 cycles old at the take, and the released engine
grants its re-lookup in time (at age 91 on seed 1). A third move holds the ninth insert
about 115 cycles longer. three-move-chain-answer is therefore the case that fails on
0662d33, and both cases run in tb-short, each in 12 to 18 s on the shared build machine.

Each of the case's own checks has an injection, run by hand on three-move-chain-answer,
seed 1, and each failed the case with its check's message:

| Injection | Check that must fire |
|---|---|
| chain-reply | every draw's client segment taken as passing without the answer: no draw of 16 gives a segment that needs its answer |
| chain-predict | one more move in the play on the live table: the set-up check |
| chain-moves | one more move in the first set's traced chain: the chain check, with engine counter 6 |
| chain-unheld | every answer taken as 124 cycles old at its insert's take: the hold check |

## Two inserts of one flow

The case two-insert-answer checks the pending check of a miss that meets two untaken
inserts of its flow, and the insert that writes a checked entry although its flow is
already held. It starts like the chain cases, from power-up with a random HASH_SEED, a
random secret, FILTER_EN set and EPOCH_PERIOD 0, and runs the same phase twice, first
with POLICY at 0x23 (two-insert-answer) and then at 0x63, where late frames pass
(two-insert-answer-late-pass), each on a layout of its own.

Eight blockers are laid out as in three-move-chain-answer, so their inserts fill the
stash with chains of three moves and S1 holds every insert behind them. Four new flows
(twins) on random free buckets then send their handshake ACK twice, 1 us after the
blockers' ACKs and 400 ns apart. The first copy comes on ports 0, 2, 4 and 6 and the
second on the next port, 80 ns later, as a copy of the segment would arrive over
another link. Both copies miss at S8 before the first one's cookie result, so both
become inserts and both wait at S1. The server answers as soon as the first copy has
left, the client replies to the answer and the server sends one more segment, each as
soon as the segment before it has left. The server's sequence number lies at most 6
bytes below a granule edge and the client's on one, so the reply passes C3 only on an
entry that the answer updated, and the server's next segment only on one that the
reply updated. A copy of the model table confirms both before the burst.

Both copies must arrive close together because a pending check passes a copy that
comes later. With the second copy on the first one's own port, 672 ns behind it, each
copy passed on the first copy's pending entry and no twin had a second insert (seed 1,
RTL of commit 62d8b3a, both phases). With the copies 300 ns apart on two ports one twin
of four had two inserts, and at 160 ns all four did.

The phase also sets the engine's serials. Before the burst it opens as many more flows
as it takes to give the blockers' inserts the serials that put the first twin's
inserts at ring places 17 and 18 and the second twin's at 19 and 0. The second twin's
newer insert then has the lower place.

| Checked | |
|---|---|
| set-up | every blocker's four slots taken by an open pair and its insert a chain of three moves on the live table, and each twin's reply and next segment needing the segment before them on a model copy |
| traffic | both copies of every twin's ACK, its answer, its reply and its next segment pass within 4 us of their last byte, and the answer passes on a pending entry; engine counter 12 and counter 15 of every port unchanged, every counter against the model |
| exercise | at least one answer met two untaken inserts of its flow, and at least one of those had its newer insert at the lower ring place |

The scoreboard's own rules check the rest: the answer's check names the newer insert
of the two, and the insert whose entry the check changed writes it as a new entry,
although the older insert has by then written the flow's other entry. The case prints
for each twin the inserts at S8 and their grant ages, the inserts and ring places the
answer met and which it was checked against, and how the reply and the next segment
were looked up, and a summary line with the counts.

| Seed | Phase | Answers that met two untaken inserts | With the ring wrapped | Changed entries written with the flow held | Result |
|---|---|---|---|---|---|
| 1 to 3 | two-insert-answer | 4 of 4 | 1 | 4 | passes |
| 1 to 3 | two-insert-answer-late-pass | 4 of 4 | 1 | 4 | passes |

These are `make tb-held-seeds` runs on the RTL of commit 62d8b3a. On every seed each
twin's two copies passed at their cookie results and both inserts were granted 235 to
303 cycles after their frames' allocation, long after the answers had passed. Each
answer was checked against the newer insert, the older insert wrote its fresh entry as
a new flow, and the newer one wrote the entry that the answer had changed beside it,
so every twin's flow is held twice. Every reply and next segment hit at S8.

The case's own checks have injections, each run once on seed 1 by `make tb-seen-to-fail`:

| Injection | Check that must fire |
|---|---|
| twin-reply | every twin's draw taken as having a next segment that passes without the reply: the set-up check |
| twin-unheld | no answer counted as having met two untaken inserts: the exercise check |
| twin-unwrapped | no answer counted as having met its newer insert at the lower place: the exercise check |

## Speed

Wall time per simulated millisecond, 64-byte line-rate traffic on every port, on
the shared build machine:

| Build | s per simulated ms | tb-short |
|---|---|---|
| before (10 ms link-good, clock-selected ODDRX1F output), full line rate | 14.5 | 9 min |
| after, full line rate | 9.5 | |
| after, tb-short cases | 5.6 to 11 | 2 to 3.5 min with the build |

A callgrind profile showed 54 % of the time in Verilator's input-combinational
region, inserting single bits into the 72-bit SRAM data vector. The ODDRX1F model
selected its pin value with `SCLK` combinationally, so every one of its 170
instances was re-evaluated at every input change. Its pin is now a register
updated on both edges. `OPT_FAST` is -O3. A second profile puts 32 % of the time in
Verilator's trigger computation and 23 % in the clocked logic, which leaves little
to gain in the testbench's own C++ (under 15 %). `--threads` was not used, because the
two cases of tb-short run side by side within two cores.

## Drop capture

The capture case reads the card as its host would. A reader runs beside the
traffic: it polls CAPTURE_PENDING, takes the pending ports in turn, reads
CAPTURE_HELD and the 18 words of the port's oldest record, and releases the record
with CAPTURE_POP. One record costs 21 SPI transactions, about 110 us, so the host
reads about 9,000 records a second, and a line-rate flood fills a store within
microseconds.

The scoreboard gives every dropped frame the reason its record must carry. A
frame with a bad receive status is reason 8, and a lookup whose cookie failed is
reason 0 when the model found its tag and every candidate failed the window check,
otherwise reason 1. A lookup known shed is reason 6 and one known late reason 9. One
that could be either takes the reason its record shows, which is possible only when
reasons 6 and 9 are both sampled at every drop or both off, and the record then
decides it for the counter compare. The testbench applies the sampling rule to each
port's drops in arrival order, so it knows which drops are selected. Then:

* every record must hold a selected drop of its port, with its reason, port,
  status bits, length and first 64 bytes, and other bits of word 1 read 0;
* the records of a port follow drop order, with rising time stamps that agree with
  the ends of their frames within 5 us;
* a selected drop between two records read was lost, so the store must have been
  full for it: the records stored before it, less the pops done before its frame
  ended, reach 16;
* counter 14 equals the selected drops less the records read and those still held.

The check allows 15 us from a frame's last byte to its release, far beyond the
4 us bound. A CAPTURE_RATE write is kept 20 us away from every frame end,
because a drop takes the rate in force when it is released.

| Phase | Traffic and checks |
|---|---|
| phy-and-record-interrupts | each `phy_int_n` pin low and high with STATUS[7:6], IRQ_STATUS[4] and [5], a clear refused while the pin is low and taken after its release, both pins at once, a 100 ns pulse kept, IRQ_MASK and CONTROL[2] on `host_int_n`, then IRQ_STATUS[3] and `host_int_n` from one stored record |
| capture-rare-under-flood | forged ACKs at line rate on port 6 at one in 256, fragments at every drop (every other one 358 bytes long, of which 64 are captured), bad-FCS frames with reason 8 off. The host keeps up, so every fragment is captured and counter 14 stays 0. |
| capture-line-rate | the generator's mix at line rate on all eight ports with every policy class dropped, reasons 1 and 6 at one in 16 and the others at every drop, after a warm-up with capture off. Port 0 is read out at the end. |
| capture-core-reset | the held records stay through a receive reset of ports 2 and 3 and a quarantine of port 4, and a CAPTURE_POP of two ports takes one record from each. A core reset while port 0 captures clears every record, held count and counter 14, and CAPTURE_RATE, IRQ_MASK and IRQ_STATUS[3] read their reset values. After it the first drop of each reason is selected again, and two 58-byte runts are captured whole. |
| capture-table-unavailable | with the table-unavailable policy set to drop, three forged ACKs parsed while a table reset clears the valid map are captured as reason 7 and one after the table is ready as reason 1 |
| capture-shed (own case), capture-shed-short | valid cookies at line rate on all eight ports for 150 us (50 us in the capture case) with reasons 6 and 9 at every drop and the shed and late policies at drop; every frame that passes within 4 us. Port 0 is read out at the end, and every counter is compared. |

The case relies on these readings of the interface description:

* a port's per-reason count counts every drop of the reason, also while its rate
  is off, so the warm-up's drops move the sampling of the phase after it;
* a frame with a bad receive status is reason 8 even when its lookup failed, since
  such a frame counts in none of counters 6 and 7;
* word 1 names the receive port, whose hold buffer dropped the frame;
* a frame that saw RX_ER with a correct FCS has status bits 0x10;
* a CAPTURE_POP of a port that holds no record changes nothing.

Not covered: reason 7 from a port epoch change, frames ended
with TX_ER, a CAPTURE_RATE write while drops are released, a pop and a capture in
the same cycle, and the time stamp's offset from the drop. The margins above are
far wider than the pipeline delays the interface description gives for a pop and
a rate write.

Recorded run of the capture case, seed 1, on the merged capture RTL (all five
phases pass, 61 s wall time on the shared build machine; seeds 2 and 3 pass too):

| Phase | Drops | Selected | Records read | Lost between reads | Counter 14, seen / expected |
|---|---|---|---|---|---|
| phy-and-record-interrupts | 1 | 1 | 1 | 0 | 0 / 0 |
| capture-rare-under-flood | 595 | 9 | 9 (4 during traffic) | 0 | 0 / 0 on every port |
| capture-line-rate | 3,709 | 1,731 | 20 (4 during traffic) | 36 | 160, 220, 180, 210, 160, 205, 201, 264, each equal |
| capture-core-reset | 25 | 5 | 5 | 0 | 0 / 0 |
| capture-table-unavailable | 4 | 4 | 4 | 0 | not read |
| capture-shed | 313 | 305 | 18 (2 during traffic) | 21 | 21 to 23 per port, each equal |

## Seen to fail

`make tb-seen-to-fail` first runs the smoke case clean, which must pass. It then
runs it once per injected fault (`--inject=name`), which corrupts exactly once what
one check looks at, between the DUT and the check, and requires a failure with that
check's own message. It also runs `tb/run_cases.sh` on a missing simulator, an
unknown case and a simulator that dies with a signal.

| Injection | Check that must fire |
|---|---|
| latency | a frame 4 us later than seen: the 4 us bound |
| preamble | one preamble byte removed: preamble and SFD |
| gap | a 5-byte gap: the 8-byte minimum transmit gap |
| counter | one counter read plus one: the counter compare |
| verdict | one S8 result flipped in the model: the replay compare |
| relay | relay pins inverted once: the relay check |
| verdict-cycle | one cookie result's verdict taken as due a cycle later: the verdict in the cycle after the cookie result |
| verdict-polarity | one cookie result's verdict taken as the opposite: the verdict that the cookie result gives |
| verdict-past-deadline | one verdict taken as leaving at age 189: every verdict within 188 cycles of allocation |
| hit-drop | one hit's verdict taken as a drop: a drop only in the cycle after a cookie result |
| deferred-verdict | one hit's frame taken as deferred: no verdict while a re-lookup waits |
| defer-missed | one miss with no pending insert of its b0 and tag taken as having one: the deferral a pending insert requires |
| slot-missed | one miss with no pending insert taken as having all of them taken and room in the re-lookup slot: the slot for such a miss |
| queue-order | one insert take reported with its port flipped: the insert queue's order |
| insert-grant-lost | one insert take not reported: an insert at S8 only after its take |

The capture case follows in the same way, with its own clean control run and one
injection for each kind of capture and interrupt check:

| Injection | Check that must fire |
|---|---|
| capture-reason | expected reason of one record plus one: the word 1 compare |
| capture-rate | one in 256 taken for one in 16 by the testbench: the sampling rule |
| capture-lost | one more expected lost drop: the counter 14 compare |
| capture-order | two records of a port swapped: drop order |
| capture-stamp | a time stamp one below the previous record's: rising time stamps |
| capture-bytes | one frame bit flipped in a record: the content match |
| capture-room | the store taken as having room at a lost drop: the store-room check |
| capture-held | CAPTURE_HELD read as 17 beside the traffic: the held range |
| capture-empty | record word 1 read non-zero after a port was emptied: the empty state |
| capture-readback | CAPTURE_RATE read back with one bit flipped: the rate readback |
| capture-rare | one fragment record less: every rare drop captured |
| capture-keep | a held count lower after the receive reset: records kept |
| capture-pop | a held count higher after a two-port CAPTURE_POP: the pop |
| capture-reset | a held count after the core reset: the clear |
| capture-unavailable | reason 6 expected for a table-unavailable drop: its record |
| phy-irq | IRQ_STATUS[4] read flipped: the IRQ_STATUS compare |
| phy-status | STATUS[6] read flipped: the synchronized pin in STATUS |
| host-int | `host_int_n` read inverted: the interrupt pin |

The deadline case follows, with its own control run:

| Injection | Check that must fire |
|---|---|
| late | counter 15 read plus one: the compare of counters 8 and 15 |
| discarded | engine counter 12 read plus one: its compare with the late frames |
| late-record | the reason of a late drop's record taken as 8: the record check |

The short-b case follows, with its own control run, for the checks of deferred misses
and their re-lookups. Its first phase defers two misses behind pending inserts and
grants both re-lookups (seed 1), which is what these injections need.

| Injection | Check that must fire |
|---|---|
| defer-twice | one deferral taken as a re-lookup's: no second deferral |
| defer-unwarranted | one deferral judged with no pending insert: a deferral only behind a pending insert of the miss's b0 and tag |
| relookup-order | one re-lookup taken as ahead of the insert it waited for: the re-lookup after that insert |
| relookup-grant-age | one re-lookup grant taken as decided at age 125: the grant within LOOKUP_DISCARD_AGE |
| relookup-as-discard | one re-lookup take reported as a discard: a discard only past LOOKUP_DISCARD_AGE |
| relookup-lost | one re-lookup take not reported: the re-lookup at S8 only after its take |
| relookup-head | one re-lookup take reported with its port flipped: the insert queue's order for re-lookups, or the slot's frame |
| relookup-fields | one re-lookup's fields taken as different: the re-lookup against its deferred lookup |
| relookup-resolved | one re-lookup's frame taken as resolved: the re-lookup before its frame is resolved |
| relookup-stuck | one re-lookup left in the insert queue at the phase's end: every re-lookup granted or discarded |
| insert-order | one insert at S8 taken as behind an older pending insert: inserts retiring in cookie-result order |
| slot-held | one miss sent round from the re-lookup slot judged as having found both its places held: the slot only with room at the miss's S9 |
| early-untaken | one miss sent round from the re-lookup slot judged as having a matching insert not yet taken: the slot only behind inserts already taken at S1 (fires in aging-admission) |

Recorded run: 53 passed, 0 failed (four control runs, 14 smoke, 18 capture, three
deadline and 11 short-b injections, three runner paths), 25 min 45 s beside other jobs,
on the RTL of commit 7d5eef0 with the testbench of 7dc8e6d. Each run failed with its
check's own message, some with a follow-on report of the same fault, such as
queue-order, whose misreported take also leaves the real one unmatched.
On the RTL of 6517ccf short-b's two deferrals go round from the re-lookup slot, so
defer-twice, defer-unwarranted and relookup-head were not caught there until the slot's
checks took them too. After that change each of the three, and the short-b control run,
was run by hand on short-b and failed or passed as it must, and early-untaken failed
aging-admission. `make tb-seen-to-fail` on the testbench of 24cf5e8 then gave 55 passed,
0 failed. On the RTL of commit 8c7cbdb (pending check) with the testbench of a570be5 it
gave 55 passed, 0 failed again, in 18 min 18 s beside a tb-short run. Every deferral of
short-b and aging-admission there goes round from the re-lookup slot, so the queue
path's checks are still shown failing only through the slot's. slot-missed and
slot-held came with the testbench of commit 666bbe2. With the testbench of f444024 on
the RTL of 3f41581 each was run by hand on seed 1 beside the control runs of smoke and
short-b, which passed, and each failed its case with its check's message alone. The whole target was not run again
after they were added, and its pattern for slot-held did not match the check's
message, so the target would have reported that injection as not caught.

The two-insert-answer case follows, with its own control run, for the pending checks
(Pending checks) and the case's own checks (Two inserts of one flow). Its answers each
meet two untaken inserts of their flow, which pending-newest and pending-several-lost
need, and each answer's changed entry is written while the flow is already held,
which pending-changed-hit needs.

`make tb-seen-to-fail` on the RTL of commit 62d8b3a with the testbench that added
two-insert-answer gave 71 passed, 0 failed (six control runs, 15 smoke, 18 capture,
three deadline, 12 short-b, one aging-admission and 13 two-insert-answer injections,
three runner paths) in 24 min beside a tb-short and a tb-held-seeds run. slot-held,
slot-missed and defer-missed fired on the two-place rules of the re-lookup slot, and
pending-newest, pending-several-lost and pending-changed-hit on the first answer of
two-insert-answer, whose two inserts sit at ring places 17 and 18.

The checks of the overload phases and of aging-admission have injections of their
own, run by hand outside `make tb-seen-to-fail`. `--inject=name@phase` limits an
injection to one phase, so each phase can be shown to fail on its own.

| Injection | Case | Check that must fire |
|---|---|---|
| late-total | short-overflow, queues | counter 15 of the ports plus one in the first phase that compares them: their compare with engine counter 12 |
| late-sum | short-overflow, queues | one more frame taken as resolved late for want of its re-lookup: the sum of counters 4, 8, 9 and 15 |
| slices-late | queues | no frame of port 0 taken as resolved late before the reset: the set-up check of table-reset-request-slices |
| admission-deferrals | aging-admission | one more deferral and re-lookup: engine counters 0, 2 and 4 of the burst |

Recorded runs, seed 1, RTL of commit 7d5eef0 and testbench of dc9cf8f: late-sum and
late-total fire in hold-buffer-full of short-overflow, the first phase that compares
the overload counters, and in fifo-fill of queues, and slices-late fires in
table-reset-request-slices, each phase failing alone with the check's message.
admission-deferrals@held-insert-answer adds the compares of engine counters 0, 2 and 4
(`engine counter 2 (misses) rose by 12, expected 13`) to that phase's own failures, since
held-insert-answer fails without an injection on this RTL (Open findings).
admission-in-time@held-in-time and admission-late-count@held-in-time fail held-in-time
with the message of their check (`set 3: the handshake ACK did not pass at its cookie
result within its deadline (pass at age 189, ...)`, and engine counter 12 and port
counters 7 and 15 of port 3).

The four-state run was seen to fail with the SRAM controller from before its
address reset (`sram_a[18:0]` unknown, 750 of 750 samples), and passes after it.

## Gate level

`make tb-gate` synthesizes `ackf_top` with `tb/gate/gate.tcl` (the production
script's steps) and writes the netlist. Verilator compiles it with Yosys's own ECP5
simulation library, read by path from `yosys-config --datdir` at build time, for
the fabric cells (LUT4, TRELLIS_FF, CCU2C, PFUMX, L6MUX21, TRELLIS_DPR16X4). Only the
library's `common_sim.vh` and `ccu2c_sim.vh` are read, because its `cells_sim.v`
declares DP16KD as an empty black box and brings a second BB. The block RAM, I/O,
clock and multiplier cells take the testbench's models: `tb/gate/DP16KD.sv`, the
prims, and `tb/gate/MULT18X18D.sv` (the library has none). The block RAM model shows
a read inverted when the other port writes the same word at the same edge, so a
netlist that depends on such a read fails. The library's TRELLIS_IO tests its enable against z, which
Verilator cannot simulate, so the I/O buffers are retyped to BB.
`tb/gate/check_models.py` stops the build when a cell type of the netlist has no
model, two models or a model without a body. The netlist has no S8 trace, so the
scoreboard decides lookups with the model in the order their frames end, which the
smoke case's spaced directed frames allow.

`make tb-gate-units` runs a directed test of the block RAM model and compares seven
units' netlists with their RTL on the same random inputs in Icarus
(`tests/unit/gate/units.tsv`). `make tb-gate-seen-to-fail` shows the model check and
the FIFO comparison failing with the library's black-box DP16KD. Results are in
`runs/tb_gate.md`.

## Open findings

These are disagreements between the RTL and the requirements, the specification or
the interface description that the testbench reports as failures. The cases keep
failing until the RTL or the documents change. The flow engine unit testbench keeps
its findings out of `make flow-test`, which CI runs, and `make flow-findings` runs
them and fails while either of them fails. No case of the top-level testbench is an
open finding on the RTL of commit 3f41581, so it has no findings target.

| Seen in | Finding |
|---|---|
| flood_loaded of the flow engine unit testbench (`make flow-findings`) | Valid cookies at line rate on the four outside ports, on a table prefilled to the rated 60 %, while eight established flows send one ACK per 100 cycles on each inside port, far below a port's share. Inserts held for the stash keep their reservations, all 16 are taken in 9,857 of 20,000 cycles, and S1 then admits no port, so 9 of the 800 inside ACKs are discarded at S1. The specification says that a port asking for less than its share loses nothing. With the flood on two ports (flood_loaded_two) or on an empty table (flood_empty) no inside ACK is lost. |

Closed since the table was written:

* The answer of set 6 in held-insert-late-pass, seed 1, is no longer resolved late. On
  the RTL of commit 8c7cbdb it missed at S8 after its own insert was taken at S1, found
  the re-lookup slot held in the cycle in which the slot's occupant was taken, waited in
  the insert queue behind the ninth set's insert, held until age 352, and its re-lookup
  was discarded at age 215 (engine counter 12, port 2's counter 15). On the RTL of
  commit 3f41581 it goes round from the slot in that cycle and its re-lookup is granted
  at age 100. held-late-pass passes on seeds 1 to 3 (testbench of f444024) and runs in
  tb-short (see Aging and held inserts).

* two-move-chain-answer is no longer a finding. Its chains of two moves hold the ninth
  insert only until its answer is 83 to 87 cycles old, so it failed its own hold check on
  the RTLs of commits 0662d33 and 8c7cbdb while all of its traffic passed. That check
  said whether the input held an insert long enough, not whether the card met a
  requirement. The hold is now printed, and the case passes on 8c7cbdb and 3f41581 on
  seeds 1 to 3 (testbench of f444024) and runs in tb-short (see Answers behind chains
  of moves).

* overload-105 of the deadline case passes on seed 1 on the RTL of commit 3f41581
  (testbenches of dded325 and 793305c): 267 operations lost against an excess of 282
  and a bound of 351, none after a grant. On the integration commits 40e0b70 and
  247ca73 it lost 364. Other seeds were not run, and the change that brought the loss
  down was not looked for.

* The ninth set's answer of held-insert-late-pass, which on the RTL of commit 6517ccf
  waited in the insert queue for its own held insert and was discarded on seeds 1 and 3,
  passes on its flow's pending entry on the RTL of commit 8c7cbdb on seeds 1 to 3, at its
  first S8. three-move-chain-answer, in which the ninth answer is 188 to 190 cycles old
  when its insert is taken, fails on 0662d33 and passes on 8c7cbdb (seeds 1 to 3).

* held-insert-answer passes on seeds 1 to 3 on the RTL of commit 6517ccf, which sends a
  miss round from the re-lookup slot when its own insert has already been taken. On
  7d5eef0 two or three answers per seed waited in the insert queue behind the ninth
  set's held insert after their own inserts had been taken, and were discarded. Now 3
  or 4 answers per seed are deferred and all pass on their re-lookups, granted at ages
  100 to 118, with the held inserts granted at ages 211 to 314.

* A handshake ACK whose insert is held for a stash entry no longer loses its verdict.
  On the RTL of commit fbe09c6 the five held inserts of held-insert-answer were granted
  at ages 187 to 303, past the 188 cycles in which a pass must leave, so all five ACKs
  were resolved late on seeds 1 to 3. On the RTL of commit 7d5eef0 (testbench of
  7dc8e6d) every ACK of held-insert-answer and held-insert-late-pass passes at its
  cookie result, at ages 86 to 116 on seeds 1 to 3, and leaves within 4 us. The two
  phases still fail on the answers (table above).

* inphase_rated of the flow engine unit testbench passes since a valid cookie's pass
  leaves with its cookie result. Before, 3 of 20,124 inserts waited for a stash entry
  and were granted past age 186 (the oldest at 219), so their verdicts were withheld.
  On the RTL of af8e3d6 (testbench of 2f5861c) all 20,124 handshake ACKs pass, the
  worst verdict age is 135 against 188, no lookup is deferred or discarded, and 406
  inserts still wait for the stash, the oldest granted at age 219.

* hold-buffer-full no longer holds frames behind a slow transmit side. Before the
  start deadline port 0's frames left up to 78.98 us after their last byte (2,411
  frames over 4 us on seed 1, commit 2dca6aa) until frames were refused. With the
  start deadline and the transmit room test the phase passes: 189 of 2,537 frames
  dropped by the start deadline against an excess of 190.4, none refused, worst
  latency 3.502 us (seed 1, runs/tb_overflow.md).

* Valid cookies at line rate on all eight ports no longer hold frames past 4 us.
  Before the frame deadline capture-shed left 1,329, 1,326 and 1,329 frames more
  than 4 us after their last byte on seeds 1 to 3 (worst 9.62, 9.41 and 9.42 us,
  commit d3ef69e). With the S1 discard and the hold buffer's late resolution
  (commit 2dca6aa) no frame passes the bound, the lookups that are lost are
  discarded at S1 and their frames resolved late, and engine-overload checks the
  4 us bound in CI (runs/shed_bound.md).

* The card still looks up a segment whose IPv4 total length overruns its frame,
  and an insert it makes stands, but the specification (Latency) and the interface
  description (Registers, port counters) now say so, and the testbench replays
  that lookup against the model and expects the frame dropped by the malformed
  policy and counted in counter 7, which the mixed phase of short-a passes on seeds
  1, 2 and 3 (five such segments on seed 1, counted with a temporary print).
* A core reset no longer quarantines the ports or loses its stale verdicts, since
  the link monitors, the link status decoder and the RXC detector are cleared at
  power-up only and the counter bank keeps the events of its clearing round, so
  core-reset-epoch in short-c reads QUARANTINE 0x00FFFF00 right after the reset,
  sees both lookups retire after it and reads counter 13 as 1 on ports 0 and 2
  (seeds 1 and 2), and reset-core in short-b, which excuses only the frames of a
  window that ends 20 us after the reset write starts, passes.
* A frame leaving at a core reset now ends with TX_ER, as the interface
  description says, which core-reset-under-reception in short-overflow shows on
  seed 1 (the four 1518-byte frames leaving ports 4 to 7 at the reset end with
  TX_ER after 248 bytes, and a cut without it would fail as a frame that matches
  nothing) and `make mac-test-port` checks for every cut, while reset-core in
  short-b still has the check but ended no frame with TX_ER on seeds 1 and 2, so
  no frame was cut by its reset there.
* Counters 5 and 6 of the mixed phase now equal the testbench's counts exactly on
  every port over 3000 frames (short-a, seeds 1, 2 and 3), since the counter bank
  masks the bursty verdict and release counters at their real width and an
  overrunning segment counts in 7.
* The live-tuple forgery of the 5 ms trial is no longer a disagreement, because
  `full` now forges random 4-tuples and passes (5 ms on seed 1, no mismatch, no
  legitimate segment dropped, worst 1.76 us) and the loss is specified as a limit
  of the window rules (specification, Forged ACKs on a live 4-tuple), but
  `tb-full-live` still fails with it (5 ms on seed 1, 17 legitimate segments
  dropped that the model drops as well, and counter 6 of ports 1, 2, 5 and 6 above
  the testbench's count by exactly those 17, which the scoreboard leaves out when
  it reports a legitimate drop).
