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
