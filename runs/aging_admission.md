# aging-admission on seeds 1 to 3

Testbench of commit ed5aaf7 on the RTL logic of commit c582387, run with
`build/tb/<key>/Vtb_top --case=aging-admission --seed=N`.

## A held insert granted in time

The new phase held-in-time opens six open pairs whose inserts each end their chain
after one move, so the burst of six handshake ACKs fills the stash's four entries and
two inserts wait at S1 for the first chain to end. Both are granted within the
verdict deadline on every seed, their ACKs pass at the grant and the servers' answers,
sent as each ACK leaves, find the flow.

| Seed | Held sets | Grant ages | Hold from cookie result to grant | Result |
|---|---|---|---|---|
| 1 | 3, 4 | 147, 151 | 0.587, 0.600 us | 5 passed, 0 failed |
| 2 | 0, 5 | 150, 146 | 0.587, 0.587 us | 5 passed, 0 failed |
| 3 | 3, 4 | 147, 152 | 0.587, 0.600 us | 5 passed, 0 failed |

Each phase printed `most stash entries in use 4, inserts held 2, verdicts withheld 0,
moves 6, evictions 0`. The phase's injections admission-one-move, admission-chain,
admission-in-time and admission-late-count were each seen to fail the phase once on
seed 1 (testbench of commit 93a65c3).

## The phases before it

The same runs give these figures for the three phases that come before aging-epoch.
Grant ages are those of the burst's inserts, and a held insert is one granted after
the stash first filled.

| Seed | five-inserts-answer | held-insert-answer | closed-nine |
|---|---|---|---|
| 1 | grant ages 89 to 128, 5 evictions, nothing held | 5 held, granted at ages 187 to 262 (1.12 to 2.35 us after their cookie results), all 5 withheld and dropped late, 23 moves | grant ages 88 to 143, 9 evictions, nothing held |
| 2 | 88 to 128, 5 evictions | 5 held at ages 211 to 303 (1.45 to 2.89 us), all withheld, 23 moves | 88 to 143, 9 evictions |
| 3 | 88 to 129, 5 evictions | 5 held at ages 215 to 286 (1.49 to 2.68 us), all withheld, 23 moves | 88 to 143, 9 evictions |

## The aging-epoch counter race

On the testbench of commit 1f8061a, aging-epoch failed on seed 3 alone:

```
FAIL at 13384.147 us: counter engine scrubbed is 28, expected 30
aging-epoch: 106075 scrubs, 3 of them on an idle flow two epochs behind, engine counter 8 rose by 28
```

A debug build (not committed) printed each scrub's cleared mask from the engine
beside the model's count, the counter bank's events and the snapshot write. Every one
of the 17 clearing scrubs cleared the same slots in the RTL and the model (13 with two
slots, 4 with one, 30 in all), and engine counter 8 took all 30 events. The snapshot
of the closing counter read, though, was written at 12,609.6 us, 5 us after
EPOCH_PERIOD went back to 10000, while the scrubs owed at a period of 1 were still
being paid at one per loop turn until about 12,660 us. The last two-slot clear came at
12,634.3 us, after the snapshot, so only the model counted it. Seeds 1 and 2 had no
clear in that window.

The phase now waits, after restoring the period, for a gap of 5 us between two scrubs
(one per 53 ns during the run of owed scrubs, one per 38 us at a period of 10000)
before it reads the counters, and fails if none comes within 2 ms. The injection
aging-debt makes that check fail (seed 3). The RTL was not changed.

| Run | Before (1f8061a) | After (ed5aaf7) |
|---|---|---|
| aging-admission, seed 1 | 4 passed, 0 failed | 5 passed, 0 failed (held-in-time added) |
| aging-admission, seed 2 | not run | 5 passed, 0 failed |
| aging-admission, seed 3 | 3 passed, 1 failed (aging-epoch) | 5 passed, 0 failed |
| aging-admission, seed 3, `--inject=aging-debt` | | 4 passed, 1 failed (aging-epoch, the new check) |

## The other short cases on seeds 2 and 3

CI runs tb-short on seed 1 only. Each other case of tb-short was run once on seed 2
and once on seed 3 with the simulator of ed5aaf7, and every one passed: short-a 6,
short-b 5, short-c 4, short-d 2, short-overflow 3, capture 6, queues 2, deadline 3,
in-phase 2 and control 8 phases, 46 with aging-admission on each seed.

## The held-insert phases against the requirements

held-insert-answer now requires every handshake ACK of its burst to pass within 4 us
of its last byte, none resolved late, and every answer to pass, and the new phase
held-insert-late-pass runs the same burst on a layout of its own with POLICY[6] set.
Both fail on the RTL of commit fbe09c6 on seeds 1 to 3, with every other phase
passing (`4 passed, 2 failed`, about 3 min of wall time per seed, three seeds side by
side). The RTL was not changed.

| Seed | held-insert-answer | held-insert-late-pass |
|---|---|---|
| 1 | 19 failures: 5 ACKs dropped late, grants at ages 187 to 262 | 11 failures: 5 ACKs passed late, grants at 226 to 359, the ninth set's answer missed |
| 2 | 19 failures: 5 ACKs dropped late, grants at 211 to 303 | 5 failures: 5 ACKs passed late, grants at 218 to 287 |
| 3 | 19 failures: 5 ACKs dropped late, grants at 215 to 286 | 11 failures: 5 ACKs passed late, grants at 225 to 320, the ninth set's answer missed |

Seed 1 printed, among others:

```
FAIL at 3663.923 us: set 5: the handshake ACK on port 5 was dropped (valid cookie, insert granted at age 187, verdict withheld at 189), so its answer was never sent
FAIL at 3663.923 us: engine counter 12 (discarded or withheld) rose by 5, expected 0
FAIL at 3663.923 us: port 0 counter 15 (resolved late) rose by 2, expected 0
FAIL at 5354.273 us: set 8: the server's answer was dropped (miss and invalid cookie)
FAIL at 5354.273 us: port 5 counter 15 (resolved late) rose by 1, expected 0
```

Moving aging-epoch 1.6 ms later exposed a second counter race there. At a period of
10000 the scrubber pays about 26 scrubs at each millisecond tick, every flow of the
earlier phases is stale by then, and a counter read lasts 0.8 ms. On seed 2 a debug
build (not committed) showed the snapshot at 14,362.0 us and a burst of 26 scrubs at
15,030.9 us, one of which cleared two slots in the model only:

```
FAIL at 15141.440 us: counter engine scrubbed is 56, expected 58
```

With EPOCH_PERIOD written 0 for that read and 10000 after it, the same race moved into
the opening read of held-in-time (`counter engine scrubbed is 2, expected 0`, seed 2).
aging-epoch now leaves EPOCH_PERIOD at 0 from its closing read on, and aging-epoch and
held-in-time pass on seeds 1 to 3.

## The held-insert phases on the deferral rule

The RTL of commit 7d5eef0 passes a valid cookie when its check ends and defers a miss
that meets a pending insert of its b0 and tag behind that insert, as a re-lookup. The
testbench of commit 7dc8e6d checks that rule at the engine's bus and insert queue (tb
README, Verdicts and deferred misses). Seed 1 was run by `make tb-short` and seeds 2
and 3 by `tb/run_cases.sh` with a wrapper that adds `--seed=N`, about 2.5 min of wall
time for the case on each seed.

Every handshake ACK of both held phases passes at its cookie result and leaves within
4 us, so the withheld verdicts of commit fbe09c6 are gone. Both phases still fail on
every seed, now on the servers' answers. An answer that reaches S8 before its flow's
insert is written back is deferred, and its re-lookup waits behind the held insert of
the ninth set, which waits for a stash entry. At the deferral the answer is 91 to 110
cycles old (seed 1), so its re-lookup has 14 to 33 cycles left of the 124 that S1 allows, and
it is discarded at the queue head. Under the reset policy the answer is dropped late,
and under the late-pass policy it leaves late and counts in counter 15.

| Seed | Phase | ACK verdict ages | Held inserts, grant ages | Answers deferred | Re-lookups granted (age) | Re-lookups discarded | Failures |
|---|---|---|---|---|---|---|---|
| 1 | held-insert-answer | 86 to 115 | sets 0, 1, 2, 7, 8 at 215, 252, 274, 211, 289 | 3 | set 8 (106) | sets 1, 2 | 10 |
| 1 | held-insert-late-pass | 86 to 115 | sets 0, 1, 2, 7, 8 at 260, 266, 274, 252, 346 | 5 | none | all five | 6 |
| 2 | held-insert-answer | 87 to 115 | sets 0, 5, 6, 7, 8 at 274, 213, 252, 266, 308 | 4 | set 8 (118) | sets 0, 6, 7 | 14 |
| 2 | held-insert-late-pass | 88 to 115 | sets 0, 5, 6, 7, 8 at 261, 217, 221, 253, 301 | 3 | set 8 (109) | sets 0, 7 | 4 |
| 3 | held-insert-answer | 86 to 116 | sets 0, 5, 6, 7, 8 at 276, 216, 253, 262, 301 | 4 | set 8 (111) | sets 0, 6, 7 | 14 |
| 3 | held-insert-late-pass | 87 to 115 | sets 0, 1, 6, 7, 8 at 260, 266, 219, 253, 304 | 4 | set 8 (118) | sets 0, 1, 7 | 5 |

Every answer that was not deferred, and every deferred answer whose re-lookup was
granted, passed. In each seed run every other phase of the case passed, held-in-time
included, where both held ACKs passed at their cookie results at ages 104 and 108
(seed 2: 107 and 104) and no answer was deferred. Seed 1 of held-insert-answer printed:

```
set 1: ACK on port 1 passed at age 111 and left at 2773.249 us, insert granted at age 252 and at S8 1.607 us after the ACK left, answer on port 5 started 0.016 us after it, its first lookup at S8 1.541 us after it (MISS), deferred, its re-lookup discarded, answer dropped
set 8: ACK on port 0 passed at age 87 and left at 2773.833 us, insert granted at age 289 and at S8 2.130 us after the ACK left, answer on port 4 started 0.047 us after it, its first lookup at S8 1.317 us after it (MISS), deferred, its re-lookup granted at age 106, answer passed
FAIL at 3566.352 us: engine counter 12 (discarded) rose by 2, expected 0
```

The insert queue of that run, printed with `ACKF_WATCH_QUEUE=1` (S8 retirements of
moves left out):

```
queue: 2774.283 us took an insert of port 1 handle 164, age 252, 2 entries after it: I2.164 I0.188
queue: 2774.789 us S8 LOOKUP port 5 handle 161, result MISS, stash 2
queue: 2774.856 us S8 INSERT port 1 handle 164, result STASHED, stash 3
queue: 2774.963 us pushed a re-lookup of port 5 handle 161, age -1, 2 entries after it: I0.188 R5.161
queue: 2775.443 us took an insert of port 0 handle 188, age 289, 3 entries after it: R5.161 R6.161 R4.181
queue: 2775.469 us discarded a re-lookup of port 5 handle 161, age 148, 2 entries after it: R6.161 R4.181
queue: 2775.496 us discarded a re-lookup of port 6 handle 161, age 146, 1 entries after it: R4.181
queue: 2775.536 us took a re-lookup of port 4 handle 181, age 107, 0 entries after it:
```

Set 1's answer missed five cycles before its own insert, already taken, reached S8, so
the deferral was required. Its re-lookup then waited 36 cycles behind set 8's insert
(I0.188), which the queue order puts ahead of it, and was discarded two cycles after
that insert's take. The testbench was not eased. The finding is open in the tb
README, for a change of the rule or of the RTL.

## The re-lookup slot (commit 6517ccf)

The answers above were lost behind another flow's held insert, after their own insert
had been taken. The engine now checks, in the cycle after a miss's write-back, whether
every matching pending insert has already been taken at S1. Such a miss has nothing to
wait for, so it goes round at once from a one-entry re-lookup slot, without waiting for
its cookie result, which it ignores. A second such miss while the slot is taken uses the
insert queue as before. The testbench follows the slot (same commit). Same cases, seeds
1 to 3, the late-pass burst now in the case held-late-pass outside CI (`make
tb-findings`):

| Seed | held-insert-answer | held-insert-late-pass |
|---|---|---|
| 1 | pass: 3 answers deferred, re-lookups at ages 101, 108, 115 | fail: 5 deferred, 4 granted at 97 to 108, set 8's discarded (its insert held to age 352) |
| 2 | pass: 4 deferred, re-lookups at 100 to 118 | pass: 3 deferred, re-lookups at 100 to 110 |
| 3 | pass: 4 deferred, re-lookups at 100 to 111 | fail: 5 deferred, 4 granted at 100 to 120, set 8's discarded (its insert held to age 314) |

```
seed 1: 2 passed, 1 failed
    FAIL at 5255.249 us: engine counter 1 (hits) rose by 8, expected 9
    FAIL at 5255.249 us: engine counter 12 (discarded) rose by 1, expected 0
    FAIL at 5255.249 us: port 4 counter 15 (resolved late) rose by 1, expected 0
```

The answer still lost is the ninth set's. Its own insert is the last to get a stash
entry, and its hold (3.0 to 3.5 us from the cookie result) is longer than what the
answer has left after its first pass. Under the late-pass policy it leaves late and
counts in counter 15, under the default policy it would be dropped. All other phases of
aging-admission pass on seeds 1 to 3, and tb-short passes on seed 1 (46 passed, 0 failed).

## Pending inserts that hold their entries (commit fce8004, not on the released engine)

With every pending insert keeping its entry as a ninth candidate (`runs/pnr.md`), the
answers of the held bursts no longer wait for their inserts. On fce8004 `make tb-short`
gives 49 passed, 0 failed with held-late-pass among the short cases, and `make
tb-held-seeds` passes on seeds 1 to 3:

| Seed | Answers not deferred | Deferred | Worst answer after its last byte |
|---|---|---|---|
| 1 | 23 | 0 | 1.935 us |
| 2 | 23 | 0 | 1.947 us |
| 3 | 23 | 0 | 1.951 us |

That form does not route, so the released engine stays on main and held-late-pass still
fails there on seeds 1 and 3.

## The pending check (commits 8c7cbdb to ea97a87, not on the released engine)

A miss whose one matching insert is still waiting at S1 is now checked against that
insert's entry after S9 and passes on it at once (specification, Verdicts). The case
three-move-chain-answer holds nine inserts behind chains of three moves each, so the
ninth insert is taken at S1 about 280 cycles after its cookie result, when its answer is
already 188 to 190 cycles old. On the engine of 0662d33 that answer's re-lookup was
discarded at S1 on seeds 1 to 3, the answer was dropped late, and engine counter 12 and
port 4's counter 15 each rose by one. On ea97a87 (`make tb-held-seeds`, this session) it
passes on seeds 1 to 3:

| Seed | Ninth insert taken at S1 (cycles after its cookie result) | Answer's age at that take | Answer's verdict age | Answer left after its last byte |
|---|---|---|---|---|
| 1 | 369 (283) | 190 | 92 | 1.740 us |
| 2 | 366 (280) | 188 | 90 | 1.713 us |
| 3 | 366 (280) | 188 | 90 | 1.715 us |

Every client reply that needs the answer's update passes on the entry the insert wrote.
The case built to the defect report's own input, two-move-chain-answer, takes its ninth
insert at S1 while the answer is 83 to 87 cycles old, so the released engine's re-lookup
already made it there and the case passes on both engines. It stays in tb-short beside
the three-move case.

held-late-pass, which lost the ninth set's answer on seeds 1 and 3 of the released
engine, passes on seeds 1 to 3 of ea97a87 (3 passed, 0 failed each, worst latency 2.519,
2.515 and 2.535 us). On 8c7cbdb it still lost set 6's answer on seed 1: that answer
missed after its own insert had been taken, found the re-lookup slot held by set 5's
answer in the very cycle that answer was taken from it, and went into the insert queue
behind set 8's held insert. From 3f41581 a miss may take the slot in the cycle its
occupant is taken, and the answer goes round from the slot at age 100 and passes.

The pending-check engine does not close timing on this die (place and route run record),
so main keeps the released engine, on which three-move-chain-answer fails on seeds 1 to 3
and held-late-pass on seeds 1 and 3 (`make tb-findings`).

## The closing forms of the pending check (commits 3834ef9 to edb5fe3, not on the released engine)

These forms check a miss against the newest matching insert that S1 has not granted,
give the re-lookup slot two places served ahead of the ports, and let an insert whose
entry a check changed skip its lookup (specification and records of those commits). Four
testbench results were run on them:

| Run | Commit | Result |
|---|---|---|
| `make tb-short` | 62d8b3a, b9d8930, 1342d75, edb5fe3 | 53 passed, 0 failed each, three-move-chain-answer, held-late-pass and the new two-insert-answer (four flows whose handshake ACK arrives twice while eight three-move chains hold the stash, under both late policies) among them |
| `make tb-held-seeds` | 62d8b3a, edb5fe3 | held-late-pass, two-move-chain-answer, three-move-chain-answer and two-insert-answer pass on seeds 1 to 3 on both; on 62d8b3a, on every seed and phase 4 of 4 answers met two untaken inserts of their flow, one with the ring wrapped, and were checked against the newer |
| `make flow-test` | 62d8b3a, b9d8930, 1342d75, 8c0b240, edb5fe3 | 26 passed, 0 failed each, with the new unit cases several_pending, checked_insert_held and slot_full |
| `make tb-seen-to-fail`, `make flow-seen-to-fail` | 62d8b3a | 71 passed and 112 passed, the new checks' injections among them |

The unit case slot_full is the only input found that fills both places of the slot: it
needs a 29-cycle SRAM read latency (20 on the card) and a scrub debt steered to go urgent
just ahead of the slot's grant. Its third miss then goes into the insert queue, and in one
of its four rounds that re-lookup is discarded at S1, so the form leaves that corner open.
Two findings shaped the last forms. Checking the lowest-numbered of several untaken
inserts dropped a server segment that acknowledged a first data segment whose own insert
was the newer one (unit cases deferral and relookup_stale on 2a6cb95), so the check went
to the newest. A retransmitted handshake ACK on the same port 672 ns behind the first
never made a second insert, because it reached S8 after the first insert joined and passed
on its entry; two-insert-answer sends the copy on the paired link 80 ns later instead.

The release run of edb5fe3 also ran both full-length runs, with no legitimate segment
dropped and none late (release run record). None of these forms routed and met every
clock on the committed seed (place and route run record), so main
keeps the released engine, on which three-move-chain-answer fails on seeds 1 to 3 and
held-late-pass on seeds 1 and 3 (`make tb-findings`).
