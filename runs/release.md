# Release runs

`make release` runs every CI check, then place and route of four seeds beside the
full-length, gate-level, four-state and coverage runs, the ordering models, the
forged-ACK run and the out-of-context units, then the bitstream, the results, the
routed SDF, and last the crossing check, the I/O budgets, their planted-fault test and
the placement summary. Each run below was made from a clean clone of the commit it
names, with an empty HOME and `ACKF_JOBS=9`, on the 15-core machine.

## Commit b0bbabe: four checks removed each other's SDF

26 passed, 5 failed, 2,645 s. Every CI check, the full-length run, the gate-level smoke
test, coverage, both models, the forged-ACK run and the out-of-context units passed,
and place and route gave the same figures as the next run below. The crossing check,
the I/O budgets, the budget test and the placement summary all failed in their first
second. Each of the four targets depends on the routed seed's SDF, so the four started
nextpnr at once to write the same `routed.sdf`, and each one's rename of its temporary
file left the others without a file to read.

The fix (commit 4bc0b7f) writes the SDF in a stage of its own, `make routed-sdf`,
before the four checks that read it.

## Commit 4bc0b7f: two I/O budgets fail on the release routing

30 passed, 2 failed, 1,952 s.

| Check | Result |
|---|---|
| CI checks (16) | all pass: 5 of 5 planted faults caught, tb-short 25 passed 0 failed |
| `make pnr`, seeds 1 to 4 | every seed routed, hold met, fabric clocks missed (table below) |
| `make tb-full` | 2,263,243 verdicts equal to the model, no legitimate segment dropped, worst latency 1.814 us, 655 s |
| `make tb-gate` | smoke-traffic and smoke-relays pass on the netlist, 1,560 s |
| `make tb-4state` | no unknown control output in 750 samples |
| `make tb-coverage` | 96.7 % of rtl/ lines (2,541 of 2,628), bar 90 % |
| `make model` | sram_messages 667,848 states, pipeline 830,070 states, both pass |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8, bar 1e-6 |
| `make ooc` | every unit at or above its target after routing |
| `make bitstream` | seed 1 packed as `ackf_top.timing-failed.bit`, not for use |
| `make crossings` | 184 crossing groups, every path within its bound |
| `make io-budgets` | **fail**: RGMII receive hold of port 7 -0.32 ns, SRAM write data setup -0.59 ns at `sram_dq[69]`; SPI passes |
| `make budget-test`, `make floorplan` | pass |

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 107.3 | 106.4 | 108.3 | 114.3 |
| core_clk | 75 | 59.8 | 61.1 | 56.8 | 56.6 |
| rgmii_rxc[0..7], worst | 125 | 122.7 (port 3) | 120.2 (port 2) | 123.6 (port 5) | 131.5 (port 6) |

The two budget failures come from routes that the placer and router choose:

```
  7  K24  GR_PCLK3_1  0.796-1.007   50        none               0.35  -0.32
  drive enable        2.74- 4.97  (slowest sram_dq[69])
  72 drive enable flops for 72 data pads, farthest 26 tiles from its pad (sram_dq[70])
```

Port 7's receive clock enters on a GR_PCLK pin, whose way into its DCC is general
routing. On this routing it took 0.80 to 1.01 ns against 0.52 to 0.66 ns for port 6,
which the 50-tap DELAYG of both ports was sized for. The SRAM drive enables come from
fabric flops, and the placer put some of them 26 tiles from their pads. Both margins
therefore depend on each routing. The run also showed that the forged-ACK run rewrites its record in runs/ during
the release, which made the results read "with uncommitted changes". The results
script now leaves runs/ out of that test.

## Commit 2518d5d: release 1.0

31 passed, 1 failed, 4,935 s. Between 4bc0b7f and this commit the GR_PCLK clock routes
were locked before routing (`pnr/clock_routes.py`), each SRAM drive enable became the
tristate register of its data pad's I/O cell, router2 took timing-driven ripup, the
host bus stopped reporting a core reset as a quarantine change, and the
one-waiting-lookup admission was merged and then reverted after its review
(`runs/shed_bound.md`). The only failure is `make pnr`, whose fabric clocks miss.

| Check | Result |
|---|---|
| CI checks (16) | all pass: 5 of 5 planted faults caught, tb-short 25 passed 0 failed |
| `make pnr`, seeds 1 to 4 | four seeds side by side in 75 minutes, all routed, hold met, every receive clock met on every seed, clk125 and core_clk missed (table below) |
| `make tb-full` | 1,190,400 frames, 2,263,243 verdicts equal to the model, no legitimate segment dropped, no shed, worst latency 1.814 us, 678 s |
| `make tb-gate` | smoke-traffic and smoke-relays pass on the netlist, 1,750 s |
| `make tb-4state` | no unknown control output in 750 samples |
| `make tb-coverage` | 96.7 % of rtl/ lines (2,543 of 2,630), bar 90 % |
| `make model` | sram_messages 667,848 states, pipeline 830,070 states, both pass |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8, bar 1e-6 |
| `make ooc` | every unit at or above its target after routing |
| `make bitstream` | seed 1 packed as `ackf_top.timing-failed.bit`, not for use |
| `make crossings` | 184 crossing groups, every path within its bound |
| `make io-budgets` | RGMII, SRAM and SPI pass, every margin positive at both ends of every assumed range |
| `make budget-test`, `make floorplan` | pass |

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 120.6 | 122.9 | 110.2 | 114.8 |
| core_clk | 75 | 56.7 | 56.6 | 61.2 | 58.3 |
| rgmii_rxc[0..7], worst | 125 | 128.9 (port 2) | 133.2 (port 4) | 135.4 (port 3) | 127.6 (port 2) |
| osc_clk | 2.4 | 137.1 | 156.0 | 150.4 | 136.0 |

```
  6  K25  GR_PCLK3_0  0.505-0.627   50        47-51, best 50     0.06   0.06
  7  K24  GR_PCLK3_1  0.505-0.627   50        47-51, best 50     0.06   0.06
  drive enable, I/O tristate register  2.75- 3.04  (slowest sram_dq[0])
  write data setup                                           1.34  sram_dq[0]
crossings: pass, 184 crossing groups, every path within its bound
```

Not run in the release: `make tb-full-live`, `make tb-long`, the capture-shed case
and the lane mutants, which are outside it. The lane mutant table was run on the same
RTL beside the release (`runs/lane_timing.md`).

After the release the testbench gained the rated-load case (`make tb-full-loaded`,
`runs/tb_full.md`), which also touched the shared traffic set-up of `full`. On the
resulting commit a31ea0b, with the RTL of 2518d5d, `make tb-full` gave the release's
figures again (2,263,243 verdicts, no mismatch, no legitimate drop, worst 1.814 us,
546 s), and `.ci/run` in a clean clone with an empty HOME gave 17 passed, 0 failed in
405 s.

## Release 1.1 (RTL of commit 75238b1, tree of 7715ff5)

Release 1.1 was not run as one `make release`. Each of its stages ran on this machine
as soon as the RTL was fixed, side by side with other work: place and route of four seeds
in the integration work tree (the same synthesis key as 7715ff5), and every other stage
in a clean work tree of 7715ff5 with an empty HOME per target. 7715ff5 changes only the
testbench's fifo-fill summary line and the planted-fault table against 75238b1.

| Stage | Result |
|---|---|
| CI checks (`.ci/run` in a clean clone of f52bec8, empty HOME) | 17 passed, 0 failed, about 470 s; 5 of 5 active planted faults caught, tb-short 33 passed |
| `make pnr`, seeds 1 to 4 | seeds 3 and 4 meet every clock; seed 1 misses core_clk (73.6 MHz) and two receive clocks (123.0 and 122.9 MHz); seed 2 misses core_clk (64.2 MHz); hold met on all four (`runs/pnr.md`, `runs/pnr/fmax.txt`) |
| `make tb-full` | pass, 2,263,247 verdicts equal to the model, no legitimate drop, none shed or late, worst 1.809 us, 837 s |
| `make tb-full-loaded` (10 ms), seeds 1 and 2 | pass, 315,206 and 315,187 flows (60.1 %) with no eviction, 5,237,408 and 5,218,629 verdicts equal, no legitimate drop, none shed or late, worst 2.049 and 2.061 us, 1,821 s each |
| `make tb-gate` | pass, smoke-traffic and smoke-relays on the synthesized netlist |
| `make tb-4state`, `make tb-coverage`, `make model` | pass; coverage 97.5 % (2,929 of 3,005 lines); both models pass |
| `make forged-rate` | pass, 3.1e-8 |
| `make bitstream` (seed 3) | `ackf_top.bit`, 1,648,694 bytes |
| `make crossings`, `make io-budgets`, `make census`, `make floorplan` (seed 3) | pass (`runs/signoff.md`) |
| `make budget-test` (seed 3) | failed on the tied-off MOVE copy's message, passed after the fix in `runs/signoff.md` |

Not run for this release: `make ooc` as one target (the units' out-of-context figures
come from their branches' runs, named in the README) and a repeat of the whole release
from a clean clone.

## Commit 707202d: the eight-entry stash does not route

The first release run of the repairs (aging epoch, server answer behind a held insert,
watchdog across resets, first commit, counters 10 and 11, error byte on every reset)
passed all 19 CI checks in its first stage and was stopped 58 minutes into place and
route, because router2 was diverging on all four seeds (place and route run record). The
long simulations of that stage were stopped with it. The fix (commit b59f065) takes the
stash back to four entries and keeps the verdict at the insert's grant.

## Commit b59f065: the repairs laid out

`make release` in a clean clone with an empty HOME and `ACKF_JOBS=9`: 35 passed, 1 failed,
2,270 s.

| Check | Result |
|---|---|
| CI checks (19) | all pass: 5 of 5 planted faults caught, tb-short 44 passed 0 failed, `tx-registers` 48 ODDRX1F cells on 8 ports fed from flops |
| `make pnr`, seeds 1 to 4 | every clock met on every seed, hold met (table below) |
| `make tb-full` | 2,263,247 verdicts equal to the model, no legitimate segment dropped, none shed or resolved late, worst latency 1.947 us, 1,634 s |
| `make tb-full-loaded` | **fail**: 5,237,447 verdicts, one mismatch, one legitimate segment dropped (below), worst latency 2.802 us, no eviction, 1,479 s |
| `make tb-gate` | smoke-traffic and smoke-relays pass on the netlist, 1,253 s |
| `make tb-4state` | no unknown control output after reset |
| `make tb-coverage` | 99.2 % of rtl/ lines (3,067 of 3,093), bar 90 % |
| `make model` | sram_messages 667,848 states, pipeline 1,100,599 states, both pass |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8, bar 1e-6 |
| `make ooc` | the MAC on its pins 218.3 / 224.7 / 184.8 MHz (clk125 / rgmii_rxc / core_clk), host bus 148.9 MHz, all above target |
| `make bitstream` | seed 1 packs, 1,663,153 bytes |
| `make crossings` | 240 crossing groups, every path within its bound |
| `make io-budgets`, `make budget-test` | RGMII, SRAM and SPI budgets pass at both ends of every range; every planted bad input fails |
| `make floorplan`, `make census` | pass; no failing endpoint in core_clk (117,855 timed) or clk125 (8,088) on seed 1 |

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 125.9 | 143.4 | 142.5 | 135.5 |
| core_clk | 75 | 76.7 | 78.3 | 75.9 | 76.4 |
| rgmii_rxc[0..7], worst | 125 | 150.6 | 164.7 | 154.6 | 154.9 |

The one failure is a handshake ACK of the table fill, at the rated 1.5 M new flows/s:

```
FAIL at 208842.347 us: frame 2418368 (port 1, legit, lookup, handshake-ack, flow 1074046585,
64 bytes) is legitimate but was dropped late (valid cookie, insert granted at age 195,
verdict withheld at 198)
full-loaded: valid cookies and learning passes by their insert's verdict: 315507 passed in
time, 1 resolved late (1 verdicts withheld)
```

Its insert waited for a stash entry and was granted 7 cycles past the 188 that its verdict
allows, so the engine withheld the verdict and the hold buffer dropped the ACK late. The
four-entry stash study predicted about two such ACKs per fill (load study run record).
The fill's and the loaded phase's summaries both count this one drop. It stays a listed
miss; the eight-entry stash that avoids it did not route.

## Commit fb7a2b9: closed-pair eviction and the command slice's skid enable

`make release` in a clean clone with an empty HOME and `ACKF_JOBS=9`: 35 passed, 1 failed,
2,357 s. The RTL is that of c582387 (closed-pair eviction, register slice skid enable);
fb7a2b9 adds the new testbench phases and documents.

| Check | Result |
|---|---|
| CI checks (19) | all pass: 5 of 5 planted faults caught, tb-short 45 passed 0 failed (five-inserts-answer and closed-nine pass with nothing held), flow-test 15 cases |
| `make pnr`, seeds 1 to 4 | every clock met on every seed, hold met (table below), 1,154 s |
| `make tb-full` | 2,263,247 verdicts equal to the model, no legitimate segment dropped, none shed or resolved late, worst latency 1.947 us, 1,653 s |
| `make tb-full-loaded` | **fail**: 5,237,447 verdicts, one mismatch, one legitimate segment dropped (the same ACK as on b59f065), worst latency 2.802 us, no eviction, 1,590 s |
| `make tb-gate` | smoke-traffic and smoke-relays pass on the netlist, 1,358 s |
| `make tb-4state` | no unknown control output after reset |
| `make tb-coverage` | 98.9 % of rtl/ lines (3,068 of 3,102), bar 90 % |
| `make model` | sram_messages 667,848 states, pipeline 1,100,599 states (6,181,274 rules fired), both pass |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8, bar 1e-6 |
| `make ooc` | the MAC on its pins 218.3 / 224.7 / 184.8 MHz (clk125 / rgmii_rxc / core_clk), host bus 148.9 MHz, flow engine 119.0 MHz, all above target but the hash (listed) |
| `make bitstream` | seed 1 packs, 1,659,671 bytes |
| `make crossings` | 240 crossing groups, every path within its bound |
| `make io-budgets`, `make budget-test` | RGMII, SRAM and SPI budgets pass at both ends of every range; every planted bad input fails |
| `make floorplan`, `make census` | pass; no failing endpoint in core_clk (117,857 timed) or clk125 (8,088) on seed 1 |

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 129.4 | 127.3 | 131.7 | 127.4 |
| core_clk | 75 | 77.4 | 76.2 | 77.4 | 78.8 |
| rgmii_rxc[0..7], worst | 125 | 144.4 | 157.1 | 152.2 | 136.3 |

The worst routed paths of seed 1 are routing between registers, as before:

```
core_clk 12.91 ns (11.68 routing)  server_wscale_engine -> engine.loop_fresh_scale_y
clk125    7.73 ns (6.71 routing)   sram.command_fifo.ahead.groups[0].enable -> part[0]
```

The one failure is the handshake ACK of the table fill that failed on b59f065, frame
2418368, its insert granted at age 195 against 188 and its verdict withheld. Neither
change touches random traffic: no closed pair occurs in the fill, and the skid change
moves no operation by a cycle, so the run repeats b59f065's figures exactly. It stays a
listed miss. Three further rules were tried in the stash study (load study run record):
the reservation given back at S3 cut late grants by a quarter, and a speculative insert
grant from 231 to 128 in 160 fills with later lookups, so neither was taken into the RTL.

## Commit c5d5a9a: the deferral and the re-lookup slot

`make release` in a clean clone with an empty HOME: 36 passed, 1 failed. The RTL is that
of 6517ccf: a valid cookie passes at its cookie result, a miss that matches a pending
insert is deferred behind it, and a miss whose inserts have all been taken goes round from
the re-lookup slot. c5d5a9a adds the testbench and documents.

| Check | Result |
|---|---|
| CI checks (19) | 18 pass: 5 of 5 planted faults caught, tb-short 46 passed 0 failed (held-insert-answer passes), flow-test 22 cases; flow-seen-to-fail failed to build (below) |
| `make pnr`, seeds 1 to 4 | every clock met on every seed, hold met (table below), 1,960 s |
| `make tb-full` | 4,522,590 checks, no mismatch, no legitimate segment dropped, worst latency 2.403 us, 3 misses deferred and all passed on their re-lookups, 1,438 s |
| `make tb-full-loaded` | pass: fill to 312,625 flows with no eviction, 10,135,181 checks, no mismatch, no legitimate segment dropped, worst verdict age 153, 35 misses deferred (all from the slot) and 35 re-lookups granted (oldest at age 114), worst latency 2.558 us, 2,559 s |
| `make tb-gate` | smoke-traffic and smoke-relays pass on the netlist |
| `make tb-4state` | no unknown control output after reset |
| `make tb-coverage` | 98.8 % of rtl/ lines (3,146 of 3,184), bar 90 % |
| `make model` | sram_messages 667,848 states, pipeline 1,100,599 states, both pass (rumur installed from Debian's packages first) |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8, bar 1e-6 |
| `make ooc` | all above target but the hash (listed); flow engine 127.9 MHz, MAC on its pins 218.3 / 224.7 / 184.8 MHz, host bus 148.9 MHz |
| `make bitstream` | seed 1 packs, 1,677,951 bytes |
| `make crossings` | 240 crossing groups, every path within its bound |
| `make io-budgets`, `make budget-test` | every budget passes at both ends of every range; every planted bad input fails |
| `make floorplan`, `make census` | pass; no failing endpoint in core_clk (120,163 timed) or clk125 (8,088) on seed 1 |

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 134.5 | 139.1 | 130.3 | 129.3 |
| core_clk | 75 | 78.2 | 77.0 | 77.0 | 78.8 |
| rgmii_rxc[0..7], worst | 125 | 137.2 | 130.9 | 174.7 | 132.9 |

```
core_clk 12.80 ns (11.71 routing)  ports[3].lane.buffer.core_rst -> ports[3].mac.rx_fifo.direct.entry[0]
clk125    7.44 ns (6.88 routing)   sram.drive_rst -> sram.data_pins[70].data_buffer
```

The one failure was flow-seen-to-fail, which CI now runs beside flow-test in the same
stage. Both built the flow engine's simulator at once into the same folder, and the
second build found the first one's precompiled header half written:

```
cc1plus: error: one or more PCH files were found, but they were invalid
<command-line>: fatal error: Vflow_engine__pch.h.fast: No such file or directory
```

The fix moves flow-seen-to-fail into CI's second stage, after flow-test has built the
simulator. `make flow-seen-to-fail` run alone in the same clone afterwards gave 49
passed, 0 failed.

## Commit ea97a87: the pending-check engine does not close timing

`make release` in a clean clone with an empty HOME and `ACKF_JOBS=9`, stopped during
place and route, about 70 minutes in.

| Check | Result |
|---|---|
| CI checks (20) | all pass: tb-short 51 passed 0 failed, flow-test 23 cases, flow-seen-to-fail |
| `make tb-full` | pass: 7,732,707 checks, no mismatch, no legitimate segment dropped, worst latency 2.403 us, 3 misses deferred from the slot |
| `make tb-full-loaded` | pass: fill to 315,206 flows (60.1 % of the slots) with no eviction, 18,038,007 checks, no mismatch, no legitimate segment dropped, worst verdict age 153, 35 misses deferred from the slot, worst latency 2.558 us |
| `make tb-gate`, `make tb-4state` | pass |
| `make tb-coverage` | 98.8 % of rtl/ lines (3,273 of 3,312) |
| `make model` | both models pass (pipeline 1,100,599 states) |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8 |
| `make ooc` | flow engine 98.08 MHz against 100 MHz (failed) |
| `make pnr` | seed 1 routed and missed core_clk at 61.99 MHz; seeds 2 to 4 did not finish routing and were stopped (place and route run record) |

The bitstream, results, crossings, I/O budgets, floorplan and census were not reached.
Main keeps the engine of 6517ccf, so the release run of c5d5a9a still stands for it.

## Commit edb5fe3: the bound-carry engine, the committed seed does not route

`make release` in a clean clone with an empty HOME and `ACKF_JOBS=9`, stopped in place
and route about 55 minutes in. The RTL is the pending check with the newest-insert rule,
the two-place slot and the bound carries (place and route run record). A release run of
8c0b240 before it was stopped in the same step once seed 1 had missed core_clk by the
shared reset net, which edb5fe3 replaces with a copy of its own for the host bus.

| Check | Result |
|---|---|
| CI checks (20) | all pass: tb-short 53 passed 0 failed, flow-test 26 cases, flow-seen-to-fail 112 passed |
| `make tb-full` | pass: 7,732,707 checks, no mismatch, no legitimate segment dropped, none late, worst latency 2.195 us, worst verdict age 126, 3 misses sent round from the slot |
| `make tb-full-loaded` | pass: fill to 315,206 flows (60.1 % of the slots) with no eviction, 18,038,007 checks, no mismatch, no legitimate segment dropped, none late, worst latency 2.275 us, worst verdict age 132, 35 misses sent round from the slot, none found both places held |
| `make tb-held-seeds` | held-late-pass, two-move-chain-answer, three-move-chain-answer and two-insert-answer pass on seeds 1 to 3 |
| `make tb-gate`, `make tb-4state` | pass |
| `make tb-coverage` | 98.6 % of rtl/ lines (3,315 of 3,363), bar 90 % |
| `make model` | both models pass (pipeline 1,100,599 states) |
| `make forged-rate` | 31 passes in 10^9 random forged ACKs, 3.1e-8, bar 1e-6 |
| `make ooc` | every unit at or above its target; flow engine 113.4 MHz |
| `make pnr` | seed 4 met every clock; seeds 1 and 3 did not route and seed 2 was still in timing ripup when the run was stopped (place and route run record) |

The bitstream, results, crossings, I/O budgets, floorplan and census were not reached.
Main keeps the engine of 6517ccf, so the release run of c5d5a9a still stands for it.
