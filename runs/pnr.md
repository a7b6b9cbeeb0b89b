# Place and route records

Each run below was made with `make synth` and `make pnr` in a copy of the named commit (`git archive`), so the figures belong to that commit and to nothing uncommitted. The flow is Yosys 0.69 `synth_ecp5 -abc9` with wide LUTs, then nextpnr-ecp5 0.11.1 with `--placer static`, one thread per seed and seeds 1 to 4 side by side.

## Reset synchronizers merged across the die (commits 14da7bd and 5d732dc, seed 1)

The first routed build held the MACs, SRAM controller and host bus in full and the lanes and flow engine as skeletons. clk125 passed by 0.03 ns. Its worst path ran from one transmit flush flop in port 0 to the transmit data of port 3:

```
posedge clk125 -> posedge clk125: 7.97 ns (1.10 logic, 6.87 routing, 9 steps)
    from ports[0].mac.transmit_mac.flush_TRELLIS_FF_Q
    to   ports[3].mac.transmit_mac.tx_data_TRELLIS_FF_Q_1_DI_PFUMX_C0_Z_TRELLIS_FF_DI
```

Every MAC has its own reset synchronizer for the flush, but all eight see the same inputs, so `opt_merge` kept one chain and routed it to all eight ports. `syn/synth.tcl` now sets `keep` on every flop of a reset synchronizer (the `stages` register of `reset_sync`), which costs 230 flops.

| Seed 1 | clk125 | core_clk | flops |
|---|---|---|---|
| synchronizers merged | 125.5 MHz | 104.6 MHz | 2622 |
| synchronizers kept | 177.5 MHz | 101.4 MHz | 2852 |

## router1 stalls on the full design (commit b41bc33)

With every unit filled in, router1 made no progress. After 18 minutes each seed still had between 194,000 and 216,000 arcs to route, and each batch of 1000 arcs took longer than the one before (up to 320 s). The runs were stopped and `pnr/nextpnr.sh` now uses router2, which routed seeds 1 to 3 in about 30 minutes each, placement included.

## Full design misses every clock but osc_clk (commit b41bc33)

| Resource | Used | Device | Share |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 49,101 | 83,640 | 58.7% |
| flops | 25,724 | 83,640 | 30.8% |
| distributed RAM (RAMW) | 1,093 | 10,455 | 10.5% |
| DP16KD | 134 | 208 | 64.4% |
| MULT18X18D | 24 | 156 | 15.4% |
| I/O | 226 | 365 | 61.9% |

Synthesis gave 32,348 LUT4 and 3,876 CCU2C, about 40,100 LUTs counting each carry cell as two, against the requirements' budget of 50,300.

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk125 (125 MHz) | 81.3 | 82.7 | 80.5 | stopped |
| core_clk (75 MHz) | 50.9 | 46.9 | 43.5 | stopped |
| rgmii_rxc, worst of 8 (125 MHz) | 98.2 | 103.5 | 101.0 | stopped |
| osc_clk (2.4 MHz) | 90.6 | 106.7 | 109.1 | stopped |
| hold violations | 0 | 0 | 0 | not routed |

Seed 4 was stopped after 754 router2 iterations, with 22 to 26 wires still overused for the last hundred of them.

Two of the worst paths were the top level's own. A single tx reset flop fed logic in all eight MACs (12.31 ns, 11.49 ns of it routing), and the flow engine's ready reached the request slices at both die edges through 23 steps (19.64 ns, 17.11 ns routing):

```
posedge clk125 -> posedge clk125: 12.31 ns (0.82 logic, 11.49 routing, 3 steps)
    from ports[0].mac.transmit_mac.tx_rst_TRELLIS_FF_Q
    to   ports[2].mac.transmit_mac.tx_data_TRELLIS_FF_Q_7
posedge core_clk -> posedge core_clk: 19.64 ns (2.53 logic, 17.11 routing, 23 steps)
    from engine.ready_state_LUT4_C_D_TRELLIS_FF_Q
    to   ports[7].request_slice.out_data_TRELLIS_FF_Q_138
```

Commit 1a7fc9b gives every port its own core and tx reset copy and puts a request slice at each end of the lane-to-engine path, so the engine's ready only reaches the slice beside it. The next slowest core_clk endpoints, all above 18 ns, lie inside the flow engine (the forwarding merge, the insert queue read and the window checks), and the receive clocks are limited by the RX FIFO's free-space arithmetic in the MACs (10.19 ns, 6.76 ns of it routing).

Not checked by these runs: the I/O timing of the RGMII and SRAM pins, which nextpnr reports only as unconstrained paths to and from `<async>` (the SRAM write enable reaches its pins 8.00 ns after the clk125 edge on seed 1). Those budgets are worked out by hand in doc/budgets.

## Per-port resets and split request slices (commit 1a7fc9b)

All four seeds routed with router2 this time, and core_clk gained 5 to 13 MHz. clk125 lost a few MHz, and its worst path is now inside the MAC, from the TX FIFO's block RAM to the transmit word register (13.55 ns, 6.04 ns of it logic). Flops rose from 25,724 to 30,639, mostly from the flow engine's own changes in this commit range, and logic cells fell from 49,101 to 43,610.

| Clock (target) | b41bc33 seed 1 / 2 / 3 | 1a7fc9b seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 81.3 / 82.7 / 80.5 | 73.8 / 79.4 / 77.2 / 76.9 |
| core_clk (75 MHz) | 50.9 / 46.9 / 43.5 | 55.5 / 60.0 / 58.7 / 53.8 |
| rgmii_rxc, worst of 8 (125 MHz) | 98.2 / 103.5 / 101.0 | 104.5 / 93.5 / 98.7 / 100.9 |
| hold violations | 0 / 0 / 0 | 0 / 0 / 0 / 0 |

The core_clk worst path now starts at a host configuration register placed at (10,39) and spends 7.48 ns reaching the window checks of the engine at (96,21), before 10 ns of the check's own arithmetic:

```
posedge core_clk -> posedge core_clk: 18.02 ns (3.03 logic, 15.00 routing, 59 steps)
    from led_n_LUT4_Z_4_D_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1
    to   engine.check[5].window.s1_advance_TRELLIS_FF_Q_1
```

Commit 033f2e3 registers every host setting once more beside the engine. Every clock crossing's routed delay stays within one period of the clock it enters (`runs/pnr/worst_paths.txt`).

## Host settings registered beside the engine (commit 033f2e3)

This range also holds the MAC's registered FIFO full flag and free count, and with it seven or eight of the eight receive clocks pass on every seed. core_clk is about the same. Its worst path is now inside the flow engine, from the move picker to the insert queue head (16.54 ns, 14.63 ns of it routing). clk125 is still limited by the MAC's TX FIFO read path (14.57 ns).

| Clock (target) | 1a7fc9b seed 1 / 2 / 3 / 4 | 033f2e3 seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 73.8 / 79.4 / 77.2 / 76.9 | 68.7 / 72.6 / 66.8 / 76.7 |
| core_clk (75 MHz) | 55.5 / 60.0 / 58.7 / 53.8 | 60.4 / 54.3 / 60.2 / 59.0 |
| rgmii_rxc, worst of 8 (125 MHz) | 104.5 / 93.5 / 98.7 / 100.9 | 113.3 / 123.6 / 115.9 / 134.5 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |

The placement picture shows why routing dominates every failing path. The flow engine is spread over the whole upper half of the die and the lanes over its middle, while the MACs stay at the edges, so most core_clk nets cross a third of the die. The static placer keeps no floorplan, and the plan's floorplan (lanes beside their MACs, the engine under the SRAM) has not been imposed with region constraints yet.

On seed 1 the core_clk to rgmii_rxc[6] crossing took 8.09 ns, just over one receive period. That path is the receive reset request, which is asserted asynchronously and released through the port's own synchronizer.

## Region constraints do not get through the static placer (commit a1a3011)

`pnr/floorplan.py` (removed later, when HeAP regions replaced it) held each unit in a rectangle that follows the plan (doc/floorplan.rst, Region constraints): ports 0 to 3 with MAC and lane together along the left edge, MACs 4 to 7 along the right edge with their lanes beside them, the flow engine and the SRAM controller across the upper half, the host bus in the lower middle. It was loaded with `--pre-place` into the route command of `pnr/nextpnr.sh`, and seeds 1 and 2 were run in a copy of a1a3011 beside the unconstrained run of the same commit and the same synthesized netlist.

The static placer's global step ends after about 7 minutes in both runs. With regions, the block RAMs and multipliers still legalised at once, but the legalisation of the 45,353 logic cells did not end. Seed 2 was stopped after 49 minutes in it and seed 1 after 67 minutes:

```
Info: Strict legalising 581 cells...
Info: HPWL after legalise: 347135.218750 (delta: 68961.093750)
...
Info: Strict legalising 45353 cells...
```

| Commit a1a3011, seed 1 / 2 | no regions | with regions |
|---|---|---|
| placement (global step and legalisation) | under 13 / under 13 min | not finished after 74 / 56 min |
| place and route | 20.7 / 23.4 min | not routed |
| clk125 (125 MHz) | 79.8 / 84.8 | not routed |
| core_clk (75 MHz) | 58.3 / 61.0 | not routed |
| rgmii_rxc, worst of 8 (125 MHz) | 135.1 / 114.9 | not routed |
| hold violations | 0 / 0 | not routed |

Two changes were tried on seed 1. A tighter engine rectangle (columns 58 to 124, 73 % of its logic cells, with the valid map's block RAMs in the wider one around it) was stopped after 7 minutes of legalisation to free its core. A placement-only run holding only the eight MACs (10,347 cells, none far from where the placer puts them) was stopped after 24 minutes of legalisation.

The static placer's global step does not look at regions. Only its legaliser does, by a random search that widens around the cell's unconstrained position and rips up whatever it lands on, so every cell outside its rectangle costs a search and the cells it displaces queue again. `pnr/nextpnr.sh` therefore does not load the floorplan, and the unconstrained figures above stand. The script stops with an error when a name rule matches nothing (seen with `hostbus.` in place of `host.`) or a rectangle is too full (seen when the engine rectangle first held 67 block RAMs in 70 sites).

On both seeds without regions, clk125 is limited by MAC 2's TX FIFO read, whose data registers were placed at x = 78 with the MAC at x = 14 to 30, and core_clk by long nets inside the engine group:

```
posedge clk125 -> posedge clk125: 12.52 ns (2.75 logic, 9.77 routing), seed 1
    from ports[2].mac.tx_fifo.rd_ptr_TRELLIS_FF_Q_4
    to   ports[2].mac.tx_fifo.rd_data_TRELLIS_FF_Q_8 (CE, net tx_fifo.advance from (30,25) to (78,20), 3.08 ns)
posedge core_clk -> posedge core_clk: 17.16 ns (3.55 logic, 13.61 routing), seed 1
    from engine.loop_override[0]_TRELLIS_FF_Q (65,8), first net 5.20 ns to (111,8)
    to   engine.check[0].window.s1_advance_TRELLIS_FF_Q_31
```

## Placement attempts on one netlist (commit 3c10c09)

The asynchronous FIFO changes of commits before 3c10c09 (registered full flag, free
count and read count, a fabric head register after the block RAM) had not been routed.
With them every receive clock passes on both seeds and clk125 rises from 80 to 85 MHz to
93 to 96 MHz, but core_clk stays near 60 MHz. All runs below place and route the same
synthesized netlist of 3c10c09 (`synth_ecp5 -abc9` with wide LUTs) with router2, one
thread each, five to seven runs side by side with other work on the machine.

| Run | Placer | Pre-place | clk125 | core_clk | receive clocks, worst | Result |
|---|---|---|---|---|---|---|
| s1 | static, seed 1 | none | 96.4 | 62.5 | 126.8 | routed, 25 min |
| s2 | static, seed 2 | none | 92.6 | 55.3 | 133.7 | routed, 28 min |
| s1a | static, seed 1 | block RAM and multiplier anchors | (106.0) | (60.3) | | router2 did not converge |
| s1p | static, seed 1 | anchors of the port block RAMs only | 110.7 | 60.2 | 133.0 | routed, 22 min |
| h1 | HeAP, seed 1 | none | (88.4) | (58.3) | | stopped while routing |
| h1a | HeAP, seed 1 | anchors | 97.2 | 60.3 | 144.2 | routed, 21 min |
| h1aL | HeAP, seed 1 | anchors, engine loop region | (80.8) | (57.0) | | stopped while routing |
| h1r | HeAP, seed 1 | anchors, regions for every port, the engine and the host bus | (64.5) | (48.8) | | stopped after placement |

Figures in MHz; those in parentheses are nextpnr's estimate after placement, which on
the routed runs was within 2 to 8 MHz of the routed figure. Hold passed on every routed run.

Anchors (`pnr/anchors.py`) give each block RAM and multiplier a site before placement:
each MAC's FIFOs the sites nearest its pins, its hold buffer the next ones inward, the
valid map and the SRAM response FIFO in the top block RAM rows under the SRAM, the
hash and cookie multipliers in the top multiplier row, the counter RAMs in the lower
middle. The static placer's estimate improved by 5.6 MHz on core_clk and 9 MHz on
clk125, but router2's overuse rose from 951 wires at iteration 26 to 6,306 at iteration
56 instead of falling to zero as it does without anchors (24 wires at iteration 27), so
the run was stopped after 62 minutes. With HeAP the anchors routed but gained nothing.

HeAP keeps cells inside regions from its first spreading step, where the static placer
only honoured them in its legaliser. Regions need whole packer clusters (a LUT with the
flop it feeds, carry chains, wide multiplexers, LUT RAM): a first try that constrained
cells by name alone stopped with "Unable to find legal placement" for a LUT whose flop
was in a region, so `pnr/regions.py` assigns each cluster by a vote of its cells'
names. Every region made the estimate worse. Holding the ports in bands beside their
pins packs two ports' logic into 76 to 78 % of the band's logic sites on the left edge,
where the receive and transmit pins of a port lie up to 30 rows apart.

None of these reaches the targets, and the failing endpoints of run s1 show why: they
are spread over most units rather than a few long nets.

| Unit (run s1) | Failing endpoints | Worst arrival |
|---|---|---|
| hold buffers (descriptor LUT RAMs, release control) | 158 | 16.00 ns |
| window checks | 182 | 15.93 ns |
| RX FIFO read side in the lanes | 50 | 15.26 ns |
| cookie verifier operand and secret registers | 125 | 15.12 ns |
| insert queue head | 46 | 14.71 ns |
| valid map read data | 9 | 14.62 ns |
| parsers | 17 | 13.89 ns |
| request slices beside the engine | 4 | 13.65 ns |
| TX FIFO read (clk125) | 135 | 10.37 ns |
| TX MAC (clk125) | 38 | 8.89 ns |
| SRAM command FIFO read (clk125) | 21 | 8.93 ns |

Each of these units meets 100 MHz or more out of context, so a full device takes back
far more than the third the units were given. The next attempt is logic: every such
unit gets a shorter critical path (registers at both ends of every long net, a
registered ready, the DSP's own registers in the verifier, a restructured loop).

## Logic attempt: registers on every long net (commits a603d6f and b500dc6)

The third attempt changes the logic: the asynchronous FIFOs get a store stage beside the
memory and a prefetch buffer beside the reader, every request, verdict, setting, event and
SRAM command crosses the die between kept registers, the window checks select their
bounds from tables built a cycle ahead, the cookie verifier and the hash use the
multipliers' own registers, and the SRAM drive enables come from a tree of flops beside
their pads. Each unit passes its out-of-context target with margin (flow engine 119.1 /
120.2 MHz, cookie verifier 222 MHz, parser 153.8 MHz). The integration branch with drop
capture was routed twice on the way.

| Run (static placer) | Anchors | clk125 | core_clk | receive clocks, worst | failing endpoints |
|---|---|---|---|---|---|
| 3c10c09 seed 1 (before) | none | 96.4 | 62.5 | 126.8 | 786 |
| 3c10c09 seed 1 | ports | 110.7 | 60.2 | 133.0 | 415 |
| a603d6f seed 1 | none | 97.2 | 58.7 | 127.0 | 1,787 |
| a603d6f seed 1 | ports | 100.8 | 59.8 | 134.0 | 1,230 |
| b500dc6 seed 1 | ports | 96.0 | 61.5 | 136.1 | 797 |

The engine, the verifier and the valid map left the list of failing units, but the
design grew by about 9,000 LUT4 (drop capture, the FIFO prefetch buffers and the bound
tables), and core_clk stayed near 60 MHz. On b500dc6 the failing core_clk endpoints are
the hold buffers (169, worst 16.3 ns), the request slices beside the lanes (20) and the
parsers (14), and in clk125 the TX MAC and its FIFO read (341, worst 12.3 ns through the
transmit reset copy) and the SRAM command FIFO's prefetch entries (195, worst 10.2 ns,
whose clock enable spans 40 columns of the top edge). The worst core_clk path of
a603d6f shows the hold buffer's kind of path: port 7's quarantine register at (120,57)
reaches the release logic of its hold buffer through an 8.5 ns net, then six levels of
LUT and wide multiplexer from the descriptor RAMs into a clock enable.

## Router timing ripup (commit 32d8897)

The netlist of 32d8897 (RTL identical to b0bbabe) was placed and routed again with the same flow, adding `--tmg-ripup` to router2. With it, router2 also rips up every net with an arc of negative slack after each iteration. The flag is read only by the router, so each seed should place as in the release run of b0bbabe, which serves as the before figure (the placements were not compared). Seeds 1 to 4 ran side by side with one thread each while a release run loaded the rest of the machine.

Congestion was gone after about 110 to 120 iterations, as without the flag, but between 1,100 and 1,700 arcs still failed slack in every iteration, without a downward trend. Routing therefore only ended at router2's fixed limit of 1500 iterations, after which it binds the last legal routing.

| Clock (target) | b0bbabe release, seed 1 / 2 / 3 / 4 | with `--tmg-ripup`, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 107.3 / 106.4 / 108.3 / 114.3 | 121.2 / 121.5 / 121.6 / 124.7 |
| core_clk (75 MHz) | 59.8 / 61.1 / 56.8 / 56.6 | 61.8 / 61.7 / 58.4 / 57.6 |
| rgmii_rxc[0] (125 MHz) | pass / pass / pass / pass | 133.7 / 158.5 / 146.5 / 141.1 |
| rgmii_rxc[1] | pass / pass / pass / pass | 144.1 / 132.4 / 133.1 / 137.4 |
| rgmii_rxc[2] | pass / 120.2 / pass / pass | 126.5 / 151.6 / 149.4 / 145.9 |
| rgmii_rxc[3] | 122.7 / pass / pass / pass | 131.1 / 153.7 / 146.2 / 135.8 |
| rgmii_rxc[4] | pass / pass / pass / pass | 153.4 / 145.5 / 145.9 / 148.1 |
| rgmii_rxc[5] | pass / pass / 123.6 / pass | 133.8 / 135.8 / 166.3 / 157.4 |
| rgmii_rxc[6] | pass / pass / pass / pass | **123.4** / 135.4 / 141.1 / 128.3 |
| rgmii_rxc[7] | pass / pass / pass / pass | 151.8 / 147.4 / 142.6 / 150.7 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| router2 time | | 61.5 / 56.6 / 57.9 / 56.1 min |
| wall time, placement included | | 76.0 / 71.3 / 74.4 / 70.5 min |

Only the failing receive clocks of the release run were at hand, so passing ones are shown as "pass". clk125 gains 10 to 15 MHz on every seed and ends 0.3 MHz short of its target on seed 4. core_clk gains only 0.6 to 2.0 MHz. Three seeds now pass all eight receive clocks, while seed 1 swaps a failing rxc[3] for a failing rxc[6] (123.4 MHz, worst of eight up from 122.7). The flag is now part of `pnr/nextpnr.sh`. `make pnr` now takes about 75 minutes instead of about 30, so the release allows two hours per target instead of 90 minutes.

On every seed the worst clk125 path is a MAC's TX FIFO entry write, enabled from the transmit side's FIFO empty logic. The worst core_clk path runs from the hold buffer's `sent_pass` logic to its head registers:

```
posedge clk125 -> posedge clk125: 8.25 ns (1.85 logic, 6.40 routing, 17 steps), seed 1
    from ports[7].mac.transmit_mac.fifo_empty_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE
    to   ports[7].mac.tx_fifo.entry[0]_TRELLIS_FF_Q_56
posedge core_clk -> posedge core_clk: 16.18 ns (2.07 logic, 14.11 routing, 19 steps), seed 1
    from ports[3].lane.buffer.sent_pass_LUT4_D_Z_LUT4_A_Z_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_1
    to   ports[3].lane.buffer.head_decision_TRELLIS_FF_Q_5
```

The other seeds show the same two paths (clk125 8.02 to 8.23 ns, core_clk 16.20 to 17.35 ns). core_clk is still limited by placement, not by the router. Its worst path is 87 % routing even after 1,380 iterations of timing ripup, because the hold buffer's release logic is spread over a wide part of the die. Only logic changes or a placement that keeps each lane together can close the remaining 13 to 17 MHz. Not checked in this run: a same-machine repeat without the flag, the SDF sign-off checks and the SRAM and RGMII pin budgets on these routings.

## Release routing (commit 2518d5d)

The release netlist adds the SRAM drive enables as I/O registers (72 fabric flops fewer)
and the host bus change to the netlist of 32d8897, and is routed with the full flow:
static placer, port anchors, locked GR_PCLK clock routes and router2 with timing-driven
ripup, four seeds side by side in the release run (`runs/release.md`).

| Clock (target) | 4bc0b7f, seed 1 / 2 / 3 / 4 (no ripup) | 2518d5d, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 107.3 / 106.4 / 108.3 / 114.3 | 120.6 / 122.9 / 110.2 / 114.8 |
| core_clk (75 MHz) | 59.8 / 61.1 / 56.8 / 56.6 | 56.7 / 56.6 / 61.2 / 58.3 |
| worst receive clock (125 MHz) | 122.7 / 120.2 / 123.6 / 131.5 | 128.9 / 133.2 / 135.4 / 127.6 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |

Every receive clock is met on every seed, for the first time. clk125 and core_clk are
still missed on every seed. The worst paths are of the same two kinds as in the ripup
trial:

```
posedge clk125 -> posedge clk125: 8.29 ns (1.93 logic, 6.36 routing, 17 steps)
    from ports[6].mac.ends_gray_sync_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1
    to   ports[6].mac.tx_fifo.entry[0]_TRELLIS_FF_Q_90
posedge core_clk -> posedge core_clk: 17.63 ns (2.07 logic, 15.57 routing, 19 steps)
    from ports[2].lane.buffer.sent_pass_LUT4_B_Z_LUT4_A_Z_LUT4_Z_D_LUT4_Z_2_D_TRELLIS_FF_Q_1
    to   ports[2].lane.buffer.head_decision_TRELLIS_FF_Q_5
```

Both stay inside one port. In clk125 the TX MAC's frame-end count and empty test
enable the TX FIFO's prefetch entries, 6.4 ns of it routing. In core_clk the hold
buffer's release decision reaches its head registers through 15.6 ns of routing,
because each lane is spread over half the die: `make floorplan` puts 90 % of lane 0's
cells between columns 9 and 81 and lane 2's between columns 8 and 86, pulled between
its block RAMs at the die edge and the request slices beside the engine in the centre.
Keeping each lane together needs a placer that honours regions from its first step
without the cost HeAP's regions showed, or logic that lets a lane sit at its edge with
only registered nets to the centre, which the hold buffer's release loop is not.

## Census of the release routing (commit 2518d5d, seeds 1 to 4)

`scripts/census.py` (`make census` on a routed seed) times every register-to-register path
of core_clk and clk125 from the routed netlist and its SDF, with the same timing graph as the
crossing check, and lists each failing endpoint by unit with the worst path's levels of logic
(LUTs and wide multiplexers passed, a carry chain counting once), its nets and its share of
routing. It also gives the delay of the distinct connections on failing paths, from which a
level budget follows: the number of levels that fit in one period when every net on the path
is as slow as a given percentile.

| Clock, seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| core_clk failing endpoints | 788 | 587 | 582 | 678 |
| in the hold buffers (worst ns, levels, routing) | 739 (17.63, 8, 88 %) | 550 (17.65, 8, 88 %) | 556 (16.34, 8, 87 %) | 623 (17.16, 8, 88 %) |
| in the parsers | 46 (15.79, 18, 79 %) | 33 (16.05, 14, 81 %) | 25 (15.52, 15, 80 %) | 54 (16.14, 18, 80 %) |
| elsewhere | host 2, window check 1 | host 3, engine 1 | host 1 | window check 1 |
| connection delay, 90th / 99th percentile | 1.37 / 4.05 ns | 1.40 / 5.10 ns | 1.39 / 4.96 ns | 1.22 / 6.38 ns |
| clk125 failing endpoints | 36 | 36 | 309 | 105 |
| TX FIFO prefetch entries | 24 (8.29, 7, 77 %) | 32 (8.13, 7, 77 %) | 293 (9.08, 7, 79 %) | 105 (8.71, 7, 78 %) |
| TX MAC | 10 (8.13, 7, 76 %) | 4 (8.02, 6, 79 %) | 14 (8.27, 6, 79 %) | 0 |
| SRAM command FIFO | 2 (8.06, 3, 85 %) | 0 | 2 (8.14, 3, 85 %) | 0 |
| connection delay, 90th / 99th percentile | 1.65 / 3.46 ns | 1.39 / 1.65 ns | 1.33 / 1.84 ns | 1.13 / 1.34 ns |

A level of logic costs 0.20 ns in core_clk and 0.21 ns in clk125 on every seed, so logic
is a small part of every failing path and the nets decide. In core_clk the 90th percentile
net of 1.4 ns leaves room for seven levels, but the slowest percent of nets take 4 to 6 ns,
and those are the nets that enter a unit from far away (port 7's quarantine reaching its
hold buffer through 8.5 ns on a603d6f). We therefore budget five levels for a core_clk path
whose nets stay inside one unit, and none for a net that comes from another unit, a block
RAM or a LUT RAM: such a signal enters through a register first. In clk125 the 90th
percentile of 1.1 to 1.65 ns leaves three levels and the 99th one to three, so a clk125 path
keeps to two levels.

Two units hold nearly every failing endpoint. In core_clk the hold buffer's release
decision reaches the head registers' clock enables through eight levels from its `sent_pass`
logic and the descriptor LUT RAMs, and the parsers fail on paths that start at the same hold
buffer registers and end in the admission compare, a carry chain behind a wide multiplexer
(14 to 18 levels counted with the multiplexer inputs). In clk125 the TX MAC's frame-end count
and empty test enable the TX FIFO's prefetch entries through seven levels. The request
slices, the SRAM response FIFO and the engine's gather registers do not fail, but their
paths are two or three levels with 91 to 93 % routing and reach 12.3 to 12.8 ns, so a
faster routing of the lanes will not by itself leave them much margin.

Within 20 % of the period (census with `--margin 0.2` on seed 1) core_clk has 5,832
endpoints in 25 units and clk125 2,204 in 7, which is the list the logic changes work
through after the two above.

## clk125 read paths cut to the level budget (commits 1401919 and feabdda, out of context only)

The census of the release routing (2518d5d, seed 1) has 36 failing clk125 endpoints.
34 of them are one cone: the TX MAC chose its FIFO read in the same cycle from the
frame-end count, the empty test, the gap and the head word, and that take then
enabled and steered the three 36-bit prefetch entries of the TX FIFO and the MAC's
word register (7 levels, 8 nets, 8.29 ns). The other two are the SRAM controller's
pop, formed from the head word's direction and fanned out to four 102-bit prefetch
entries along about 40 columns of the top edge (3 levels, 8.06 ns, 85 % routing).

The FIFO gained a read-ahead mode. The reader asks for a word a cycle before it takes
it, so the take and every prefetch entry's enable and select are registers, one copy
per 36-bit group, which a keep attribute stops synthesis from merging. The TX MAC asks
from registered conditions (a word due in DATA, a start allowed in IDLE with the gap
compared two counts early and a registered frame_waiting) and finds a frame's last
byte a cycle ahead. The SRAM controller asks for the next pop from the direction of
the second prefetched word, and the response FIFO takes whenever the next cycle has a
word, as before. The first keep was on the signals and did not hold: synthesis merged
the three groups' enables into one set of flops, which the netlist showed, so the
attribute now sits on the process.

Neither unit can go through the out-of-context flow, because both own I/O cells, so
both are placed on their own pins: `make mac-port-timing` (new, the whole mac_port on
port 0's pins, `tests/cases/mac`) and `make sram-timing`, seed 1, targets a third
above 125 and 75 MHz. The "before" column is the RTL of a7e8f3d (the release RTL) in
the same harness on this machine.

| Harness, clock | a7e8f3d | 1401919 | feabdda |
|---|---|---|---|
| mac_port, clk125 | 172.7 MHz | 192.6 MHz | 204.2 MHz |
| mac_port, rgmii_rxc | 178.9 MHz | 191.8 MHz | 175.3 MHz |
| mac_port, core_clk | 172.0 MHz | 171.4 MHz | 167.2 MHz |
| sram_ctrl, clk125 | 186.7 MHz | 188.8 MHz (groups merged) | 198.7 MHz |
| sram_ctrl, core_clk | 141.5 MHz | 141.7 MHz | 141.8 MHz |

The receive side did not change, so its spread is placement noise. The feabdda column
is `make mac-timing` of that commit, which also gives rx_mac 221.5 MHz and tx_mac
267.2 MHz out of context (247.1 MHz in the release table). The same RTL before the
keep moved gave 200.4 MHz in the mac_port harness, with a carry chain and two LUTs
into start_allowed as its worst path. The worst clk125 paths, from the nextpnr logs:

```
a7e8f3d  mac_port  5.79 ns (1.86 logic, 3.93 routing)  transmit_mac.fifo_empty -> tx_fifo.take -> tx_fifo.entry[0], 7 levels
1401919  mac_port  5.19 ns (1.85 logic, 3.34 routing)  transmit_mac.word_last -> frame_done -> state enables, 7 levels
feabdda  mac_port  4.90 ns (1.52 logic, 3.38 routing)  transmit_mac fifo_next_valid -> state register, 5 levels
a7e8f3d  sram      5.36 ns (1.23 logic, 4.13 routing)  head_write -> cmd_pop -> command_fifo.entry[2], 3 levels
feabdda  sram      5.03 ns (1.29 logic, 3.74 routing)  command_fifo rd_ptr -> fetch -> rd_ptr, 4 levels
```

The MAC now has one clk125 cycle more from a waiting head word to TX_EN: in
`make mac-test` the worst time from the first word written to TX_EN is 147.3 ns
against 139.3 ns, and the loop-back lag at +200 ppm 455.8 ns against 447.7 ns, flat
over the run as before. The gap rule is unchanged (8- and 12-byte gaps, never less
than 8, 12 after an error). A command that arrives at the SRAM controller as the only
one is popped waits a cycle more. `make mac-test`, `make mac-test-seeds`,
`make sram-test`, `make sramhost-negative`, `make lint` and `make tb-short` pass.

Not run: the full-device place and route, so whether clk125 now closes on the die
and what the next census shows are open. Above the two-level budget remain the TX
MAC's own state logic (5 levels from fifo_next_valid and the head word to a state
register) and the SRAM command FIFO's fetch loop (4 levels), both with short nets in
these harnesses.

## Synthesis without wide LUTs (release RTL a7e8f3d, seeds 1 to 4)

The release netlist uses the PFU multiplexers (`synth_ecp5` with wide LUTs), which tie
pairs of LUTs into one slice and can make a cluster harder to place well. The same RTL was
synthesized with `-nowidelut` and placed and routed with the release flow (static placer,
port anchors, locked GR_PCLK routes, router2 with timing-driven ripup), four seeds side by
side in a copy of a7e8f3d with only `syn/synth.tcl` changed.

| Clock (target) | release 2518d5d, seed 1 / 2 / 3 / 4 | `-nowidelut`, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 120.6 / 122.9 / 110.2 / 114.8 | 97.6 / 103.2 / 101.6 / 101.5 |
| core_clk (75 MHz) | 56.7 / 56.6 / 61.2 / 58.3 | 60.2 / 63.1 / 58.6 / 61.4 |
| worst receive clock (125 MHz) | 128.9 / 133.2 / 135.4 / 127.6 | 130.3 / 126.5 / 130.7 / 133.9 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| wall time, four seeds together | 75 min | 56 min |

Synthesis gave 39,123 LUT4 and 4,169 carry cells against 39,610 and 4,163, and the
placer filled 68 % of the logic cells either way. core_clk gained 2.5 MHz on average and
clk125 lost 16 MHz, so the flow keeps its wide LUTs. Neither result is near the targets,
which agrees with the census above: the failing paths are deep logic behind slow nets, and
mapping the same logic differently moves them by a few percent.

## Second tier of core_clk paths (commits c8bef54, 96f02a0 and 534e920, synthesis only)

The census of the release routing puts, behind the hold buffers and parsers, a second
group of core_clk endpoints within a few percent of the period. Most of them start at a
reset or a ready that another unit uses as logic, and the rest at an address or a RAM
output that feeds a deep decode. We changed three of them before the next routing.

The request and command slices took their in_ready from `!skid_valid && !rst && !flush`,
so the lane's core reset ran through the request slice into the parser's queue read (345
endpoints, 12.75 ns) and the table reset through the command slice into the engine's
command tag and write queue head (34 and 34 endpoints, 12.37 and 12.27 ns). The slice now
keeps its own accept flop, which is low in reset and for the first cycle after it, and
in_ready is that flop and the flush input. A reset reaches reset pins only. Each centre
request slice flushes from its own registered copy of table_ready, so the engine's
ready_state no longer drives the eight centre slices. The engine's request ready per port
is now a flop formed a cycle ahead from the next holding state and the next table state.
It is equal cycle for cycle to the old `~held_valid & ready_state`, so the engine takes a
request in the first cycle its table is ready, as before. The centre slice is flushed one
cycle after the engine refuses, and a word it takes in that cycle is flushed with it.

The host bus decoded writes and the read multiplexer from the SPI address register through
shared logic (301 and 61 endpoints, 13.89 and 12.33 ns, six and seven levels). Writes now
decode a registered copy of the address, which is set 32 SCK cycles before the write strobe,
and the register multiplexer and the counter and record selects are registered before
read_data. A read still completes within the eight SCK cycles of the dummy byte, and a
register is sampled one core cycle earlier than before, as the interface document now says.

Logic levels were counted with the method of `make lane-levels` (tests/unit/lane/levels.py,
run on a copy that treats I/O cells, PLL, oscillator and multipliers as registers) on
`make synth` of integ c524259 against 96f02a0, and on a synthesis of host_bus alone against
534e920. A row gives the worst levels and the endpoints above the limit in brackets.

| Path | Before | After |
|---|---|---|
| engine flops into request slices, whole design (limit 1) | 4 (3,528) | none |
| registers of the top level into request slices, whole design (limit 1) | 2 (8) | 4 (1,792), the local table_ready copies |
| host_bus, all endpoints (limit 4) | 12 (1,473) | 12 (533) |
| host_bus into read_data | 12 | 10, into the registered multiplexer |
| host_bus into the capture store's pop counts (limit 4) | 7 (112) | 5 (73) |
| host_bus into the counter bank (limit 4) | 8 (17) | 5 (17) |

`make top-test` (the slice test now also resets the slice under traffic 500 times),
`make flow-test`, `make host-test` and `make lint` pass. `make tb-short` on 96f02a0 gave 24
passed and 2 failed (engine-overload and table-reset-request-slices, frames that left
although the scoreboard expected them shed or refused). The same two cases fail on integ
c524259 without these commits, with the same 239 and 50 failures, the same frames and
`shed 0, refused 1842`, so they come from the deadline merge and not from the slices.

Not done: a registered ready from the parser to the MAC's RX FIFO. The lane's unit test
requires the first word after a reset to be taken in the first cycle, which a flop behind
the same reset cannot give, so the fix needs a dedicated copy of the port reset from the
reset controller. Also not done are the engine's stash compare (seven levels), the check
slot's planned_flush path, the gather RAM address, the window check, the hash and the
valid map. No out-of-context or full-device run was made of these commits, so their effect
on the routed figures is open.

## Logic redesign routed (integration commit c524259, seeds 1 to 4)

The first routing after the logic changes holds the rebuilt hold buffer release control and
admission register (the hold buffer's deadline not yet in), the TX FIFO, TX MAC and SRAM
command FIFO reads asked for a cycle ahead, the frame deadline's request stamp and S1 discard,
the request slices emptied on a table reset, the settable receive delays and the stash
change. It was routed with the release flow, four seeds side by side, while other jobs
loaded the machine.

| Clock (target) | release 2518d5d, seed 1 / 2 / 3 / 4 | c524259, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 120.6 / 122.9 / 110.2 / 114.8 | 133.1 / 136.3 / 126.0 / 140.9 |
| core_clk (75 MHz) | 56.7 / 56.6 / 61.2 / 58.3 | 75.1 / 76.5 / 75.7 / 75.8 |
| worst receive clock (125 MHz) | 128.9 / 133.2 / 135.4 / 127.6 | 125.6 / 125.3 / 145.6 / 126.5 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| router2 iterations | 1500 (limit) | 634 to 685 |
| wall time, four seeds together | 75 min | 14 to 16 min (3 min synthesis before) |

Every clock is met on every seed, for the first time, with no allow-fail option. Logic
cells rose from 57,383 to 57,869 and flops from 45,184 to 47,013. Because no arc failed
slack, router2's timing-driven ripup stopped after about 650 iterations instead of running
to its limit.

core_clk passes by only 0.1 to 1.5 MHz, and its worst paths have moved out of the hold
buffers:

```
seed 1: 13.32 ns (12.45 routing) core_rst -> ports[3].request_slice.out_data (CE)
seed 2: 13.08 ns (11.62 routing) engine.planned_flush -> engine.check[3].slot.data_scale_y
seed 3: 13.21 ns (10.76 routing) ports[1].lane.parser.total_length -> ports[1].lane.parser.queue (WRE)
seed 4: 13.19 ns (12.12 routing) engine.s3_present -> engine.valid_map...ram[14] (ADB8)
```

The census within 10 % of the period agrees. Of the 470 to 633 core_clk endpoints above
12.0 ns, 411 to 577 are the parsers' request queue write enables, reached through the
IPv4 and TCP checks of the decision stage in 14 to 19 levels, and the rest are scattered
over the request slices, the engine's slot and window checks, the valid map and the host
bus, most of them two to five levels with 88 to 95 % routing. The hold buffers keep two to
four endpoints above 12 ns. In clk125 only the SRAM command FIFO's prefetch enables come
within 10 % of the period on three seeds (7.3 to 7.5 ns, three levels), and on seed 3 a TX
MAC's frame-end count (7.94 ns).

The census times the routed netlist from nextpnr's SDF and lists 4 to 24 core_clk
endpoints as failing where nextpnr reports none. All of them are LUT RAM write enables of
the parsers' request queues, for which the SDF's setup check is about 0.3 ns more than
nextpnr's own timing model, so the census errs towards failure there. Sign-off uses
nextpnr's figures.

The next changes take the margin back: the parser's decision is registered a cycle ahead
of its queue write, the request slices' flush no longer comes from the core reset, and the
engine's write-back and the host bus's read path are cut where the census lists them.

## Margin lost and taken back (integration commits 6b8b00b and 8ef7433)

Two routings on the way to the closing run missed core_clk by less than 1 %. 6b8b00b added
the second tier of changes (request slices ready from a register of their own, the engine's
request ready a cycle ahead, the host bus read and write decode behind registers) and the
hold buffer's verdict deadline. 8ef7433 added the parser's registered decision, the SRAM
controller's drain on a table reset and the stash's insert and move rule.

| Clock (target) | 6b8b00b, seed 1 / 2 / 3 / 4 | 8ef7433, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 126.1 / 146.8 / 132.9 / (stopped) | 139.1 / 152.3 / (stopped) / 125.9 |
| core_clk (75 MHz) | 73.9 / 74.7 / 75.1 / (stopped) | 74.8 / 75.1 / (stopped) / 74.7 |
| worst receive clock (125 MHz) | pass / 124.6 / 124.9 / (stopped) | pass / 124.5 / (stopped) / pass |

Seed 4 of 6b8b00b and seed 3 of 8ef7433 were stopped: the first still had 6,000 overused
wires after 98 router iterations, the second was still ripping up 22 failing arcs after
1,040, and both netlists had been replaced by then.

With the parser's decision registered, the parsers left the census, and within 5 % of the
period only 6 to 9 core_clk endpoints remained on 8ef7433. They were the engine's victim
choice and candidate checks (unit_override into pre_victim, 13.37 ns, 8 levels, and into
loop_match, 5 levels), the engine's S3 presence into the valid map's address (13.38 ns),
the host bus register multiplexer (13.12 ns, 4 levels) and the power-up reset's single flop
reaching every port's link monitor (12.88 ns over one net). nextpnr's worst paths were the
same engine paths and, on seed 2, a hold buffer's local reset copy fanning out over its lane
(13.31 ns, 12.50 ns of it routing). The receive clocks were limited by the RX MAC's length
and status registers and the RX FIFO's write accept, 7.2 to 8.0 ns through five to seven
levels.

The fixes that followed cut the engine's scale selection, merged candidate data and valid
map address and read to four levels or fewer, split the host bus read multiplexer into
registered blocks (out of context 101.8 to 153.9 MHz), and registered the RX MAC's length
tests, FCS compare and FIFO full test a byte ahead (mac_port rgmii_rxc out of context 195.4
to 224.6 MHz).

## A regression in placement and the closing routing (integration commits f376a39 and 75238b1)

f376a39 added the host bus read path in registered blocks, the engine's scale keys and valid
map changes, the hold buffer's start deadline and the queue case's new expectations to
8ef7433. Its placement estimate of core_clk fell from 63 to 69 MHz on every earlier netlist
to 40 to 45 MHz on all four seeds, and router2 still had 300 to 500 arcs failing timing
after 150 iterations, where earlier netlists had none after 50. Seed 1 routed to core_clk
60.9 MHz, and the other seeds were stopped. Its worst path lay inside S1:

```
posedge core_clk -> posedge core_clk: 16.41 ns (13.96 routing, 21 steps)
    from engine.take_choice
    to   engine.port_choice (through eight levels of LUT and wide multiplexer)
```

To find which change caused it we placed 8ef7433 with each branch alone (seed 1, placement
only). The estimates were 59.5 MHz with the host bus change, 67.0 MHz with the engine
change and 64.4 MHz with the start deadline, so no single change explains the fall, and the
wire length after placement rose from 413,000 to 432,000 only with all of them together.
S1's take and port choice were 11 to 13 levels out of context on every netlist since the
stash and deadline changes, and the larger design spread them further. The fix that
followed rebuilt that choice (next section) and went into the routing after this one.

75238b1 adds the RX MAC's registered length, FCS and full tests, the parser's last
changes, the SRAM drain and the S1 credit rule (an operation holds its credit from its take
to its merge) to f376a39. Its placement estimates were 46 to 64 MHz, but router2 finished
seeds 1, 3 and 4 after 63 to 84 iterations, while seed 2 ripped up 240 to 260 failing arcs
to router2's limit of 1500 iterations.

| Clock (target) | 75238b1, seed 1 / 2 / 3 / 4 |
|---|---|
| clk125 (125 MHz) | 132.4 / 136.0 / 138.4 / 133.2 |
| core_clk (75 MHz) | 73.6 / 64.2 / 75.5 / 75.3 |
| worst receive clock (125 MHz) | 122.9 / 137.1 / 147.8 / 133.3 |
| hold violations | 0 / 0 / 0 / 0 |

Seeds 3 and 4 meet every clock, and the release names seed 3 as its committed seed. On seed
2 core_clk misses at 64.2 MHz through S1's port choice (engine.take_choice into
port_choice, 15.57 ns, 12.98 ns of it routing), and on seed 1 core_clk misses by 1.9 % through S1's take (engine.take_choice into held_valid_next,
13.59 ns, 10.92 ns of it routing) and two receive clocks by 1.7 % through the RX MAC's
long-frame flag (8.14 ns, 6.43 ns routing). The census of seed 3 finds no failing endpoint
in either fabric clock, even with its SDF's slightly slower LUT RAM checks. Its worst paths
are all routing between registers one or two levels apart:

```
core_clk 13.24 ns (12.35 routing)  valid map port_b_en -> the other copy's RAM address
core_clk 13.28 ns (12.03 routing)  engine.retire_flush -> check[0].slot.data_scale_x (seed 4)
clk125    7.22 ns (5.63 routing)   ports[7].mac.tx_fifo.rd_ptr -> its block RAM's CEB
```

## S1's round robin in four levels (integration commit 9203cdb, after release 1.1)

The routing of 75238b1 missed core_clk on seed 1 through S1's take, and the out-of-context
runs of the engine put the take and port choice at 11 to 13 levels. 9203cdb rebuilds
them: each port keeps a register of the ports ahead of it in the round robin, so the
take is an AND-OR of the fresh flags against it, and S1 reads four flags of its own
(insert queue, move queue, scrub debt, urgent scrub) instead of decoding counts. The
grant cycle is unchanged. S1's worst path fell to five levels and the engine's flow-test
log stayed identical line for line.

| Clock (target) | 75238b1, seed 1 / 2 / 3 / 4 | 9203cdb, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 132.4 / 136.0 / 138.4 / 133.2 | 134.6 / (stopped) / 137.9 / 130.7 |
| core_clk (75 MHz) | 73.6 / 64.2 / 75.5 / 75.3 | 77.0 / (stopped) / 75.4 / 79.8 |
| worst receive clock (125 MHz) | 122.9 / 137.1 / 147.8 / 133.3 | 141.1 / (stopped) / 123.4 / 149.9 |
| hold violations | 0 / 0 / 0 / 0 | 0 / (stopped) / 0 / 0 |

Seeds 1 and 4 meet every clock, core_clk by 2.7 and 6.4 %. Seed 2 was stopped while
routing, with 30 arcs still failing timing after about 600 router2 iterations (its
placement estimate was core_clk 65.7 MHz and clk125 123.8 MHz). S1 has left the worst paths:
on seed 1 the worst core_clk path is a hold buffer's local reset copy reaching one of its
flops (12.98 ns, 12.17 ns routing), on seed 4 the engine's order count into the
forwarding buffer (12.53 ns). Seed 3 misses receive clock 0 at 123.4 MHz through the RX
MAC's control byte into its word assembly (8.10 ns, 6.87 ns routing). The release's long
simulations and sign-off checks were made on 75238b1 before this change, so release 1.1
keeps 75238b1's RTL, and this change follows it on the main line with its CI and this
routing only.

## The eight-entry stash does not route (commit 707202d)

The repairs of the aging epoch, the watchdog, the first commit, the transmit error byte,
the counters 10 and 11, the TX FIFO's read reset and the verdict at the insert's grant
went in with a stash of eight entries (twelve window checks in the S7/S8 loop). Synthesis
grew by 3,241 LUT4 and 1,447 flip-flops, and placement wire length by 11 % (504,094 against
453,944 for the same RTL without the engine change, seed 1, after the static placer's
tenth refinement). router2 did not converge on any seed of the release run: overused wires
fell to a few thousand by iteration 30 and then rose again, to 16,108, 22,140, 23,919 and
16,274 on seeds 1 to 4 after 43 to 61 iterations, with 5,500 to 9,000 arcs failing timing.
Without timing-driven ripup seed 1 behaved the same (454 overused wires at iteration 31,
5,002 at iteration 76). The run was stopped after 58 minutes.

The netlist without the engine change (commit 88a0dbc) routed on seed 1 without
timing-driven ripup in 73 iterations, with clk125 131.6 MHz, every receive clock met
(worst 149.2 MHz) and core_clk 72.6 MHz. The stash went back to four entries for the
layout below; the verdict at the insert's grant and its deadline stay.

## The repairs with four stash entries (commit b59f065, release run)

| Clock (target) | b59f065, seed 1 / 2 / 3 / 4 |
|---|---|
| clk125 (125 MHz) | 125.9 / 143.4 / 142.5 / 135.5 |
| core_clk (75 MHz) | 76.7 / 78.3 / 75.9 / 76.4 |
| worst receive clock (125 MHz) | 150.6 / 164.7 / 154.6 / 154.9 |
| hold violations | 0 / 0 / 0 / 0 |

Every seed meets every clock, the committed seed 1 by 2.3 % in core_clk and 0.7 % in
clk125. The census of seed 1 finds no failing endpoint. The worst paths are routing between
registers a level or two apart:

```
core_clk 13.03 ns (11.53 routing)  ports[2].lane.quarantine_buffer -> ports[2].lane.buffer.head
clk125    7.94 ns (6.86 routing)   sram.command_fifo.rd_ptr -> sram.command_fifo.memory_word
```

Seed 1 without timing-driven ripup (a diagnostic run of the same netlist) gave core_clk
64.2 MHz through a hold buffer's local core_rst copy into port 2's RX FIFO take (15.59 ns,
11.64 ns of it one net), which the ripup then rerouted.

## The closed-pair eviction, and the command slice's skid enable (commits 40dad22 and c582387)

The closed-pair rule adds a fold-and-compare of four tags beside the victim choice in the
S7/S8 loop, one register level, and the flow engine out of context went from 115.7 to
119.0 MHz on seed 1 (`make ooc-flow_engine`). `make pnr` of 40dad22 in a clean clone met
every clock on seeds 2 to 4 but missed core_clk on the committed seed 1 at 74.59 MHz
(router2 converged; the first timing-driven pass had 63.3 MHz). The worst path was not in
the new logic. It ran from the engine's S4 read queue through five LUTs of the command
decode into the enables of the skid entry of the first command slice, the last net 5.93 ns
across the die:

```
core_clk 13.41 ns (11.91 routing)  engine.read_queue.push_ok -> command_slice.skid_data (CE)
```

The skid entry of `pipe_slice` loaded on `!load && take`, so the engine's command valid
reached the enables of all 94 skid flops. The slice accepts only while its skid entry is
empty, so the entry now follows the input whenever its accept register is set, and its
enable is that register alone. `make top-test` (the slice's own testbench included) passed
unchanged. The same four seeds of c582387:

| Clock (target) | 40dad22, seed 1 / 2 / 3 / 4 | c582387, seed 1 / 2 / 3 / 4 |
|---|---|---|
| clk125 (125 MHz) | 135.4 / 133.1 / 133.1 / 146.0 | 129.4 / 127.3 / 131.7 / 127.4 |
| core_clk (75 MHz) | 74.6 / 76.4 / 78.8 / 77.5 | 77.4 / 76.2 / 77.4 / 78.8 |
| worst receive clock (125 MHz) | 162.8 / 139.9 / 134.6 / 148.0 | 144.4 / 157.1 / 152.2 / 136.3 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |

## The deferral, and a re-lookup queue of its own that did not route (commits 7d5eef0 and b304b2e)

A valid cookie now passes when its cookie check ends, and a miss that matches a pending
insert is deferred behind it as a re-lookup. The engine keeps the bucket and tag of up to
20 pending inserts and compares every miss with them, two cycles behind its write-back. The
first form put the pending-insert write straight on the verifier's output, and the flow
engine out of context dropped to 106.4 MHz on seed 1 (verify_pass through the learning and
push terms into the entries' enables, 9.40 ns with six LUTs). The entry now joins a cycle
after the cookie result, and the unit came back to 112.1 MHz, then 119.5 MHz with the
re-lookup's 24-bit allocation cycle in the insert queue (7d5eef0). `make pnr` of 7d5eef0,
in a work tree of its own, met every clock on every seed and converged in 69 to 91 router2
iterations:

| Clock (target) | 7d5eef0, seed 1 / 2 / 3 / 4 |
|---|---|
| clk125 (125 MHz) | 144.8 / 133.1 / 136.7 / 135.4 |
| core_clk (75 MHz) | 81.4 / 76.7 / 79.0 / 76.2 |
| worst receive clock (125 MHz) | 157.5 / 168.7 / 156.2 / 154.9 |
| hold violations | 0 / 0 / 0 / 0 |

The load study then showed that a re-lookup waiting in the insert queue behind held
inserts of other flows is nearly always discarded, so b304b2e gave re-lookups a queue of
their own (16 entries of 284 bits), a second compare of the 20 pending entries against its
head, and a grant ahead of the ports. That added 1,312 LUT4, 65 distributed RAM cells and
299 flip-flops to the synthesized design, and the static placer's wire length grew by 6.5 %
on seed 1 (478,358 against 449,193). router2 did not converge on any seed. Overused wires
fell to 615 to 1,500 by iteration 30 to 36 and then rose again, with the arcs failing
timing:

```
seed 1  iter=46 wires=1355513 overused=5784 tmgfail=717
seed 2  iter=46 wires=1341536 overused=5412 tmgfail=1260
seed 3  iter=58 wires=1337651 overused=3691 tmgfail=298
seed 4  iter=48 wires=1342706 overused=3985 tmgfail=1587
```

That is the pattern of the eight-entry stash above, and the run was stopped after 40
minutes. The engine went back to the single insert queue of 7d5eef0, which the release run
places and routes.

## The re-lookup slot (commit 6517ccf, release run of c5d5a9a)

The slot is one entry of about 250 bits, loaded from S9's registers, a flag per pending
insert that clears at its take, and one more source for S1's record. Synthesis grew by
146 LUT4 and 293 flip-flops over 7d5eef0, the static placer's wire length stayed within
1 % (452,484 on seed 1), and router2 converged on every seed:

| Clock (target) | 6517ccf, seed 1 / 2 / 3 / 4 |
|---|---|
| clk125 (125 MHz) | 134.5 / 139.1 / 130.3 / 129.3 |
| core_clk (75 MHz) | 78.2 / 77.0 / 77.0 / 78.8 |
| worst receive clock (125 MHz) | 137.2 / 130.9 / 174.7 / 132.9 |
| hold violations | 0 / 0 / 0 / 0 |

The census of seed 1 finds no failing endpoint, and the worst paths are again routing
between registers a level or two apart (release run record).

## Pending inserts that hold their entries (commits fce8004 and 3c029e4)

The load study and held-late-pass show answers lost behind inserts held for a stash entry,
because a deferred answer waits for its own insert's write-back and runs out of age. In this
form every pending insert keeps the entry it will write, built at its cookie result, and the
pending insert is a ninth candidate of each lookup with its own window check after the slots
and the stash. An answer passes on it at its first S8, its update goes into the pending entry,
and the insert writes the entry with every update. In simulation it does what it must. On
4a5f718 `make flow-test` passes 24 cases, among them the new pending_answer, which fails on
7e2c087 with all six answers deferred and discarded. On fce8004, which only adds
held-late-pass to the short cases, `make tb-short` gives 49 passed, 0 failed, and
held-late-pass passes on seeds 1 to 3 with every answer of the held burst passing on its
pending entry at its first S8, none deferred, the worst answer 1.95 us after its last byte.
It does not route.

Four forms were placed and routed on seeds 1 to 4 side by side. The first two were
uncommitted states of the working tree, the third is 4a5f718 and the fourth, the lean form
of b315c44, compares the pending inserts on the tag alone, keeps each bucket beside its
entry for a check in the loop, drops the second compare bank, and lets a lookup with two
candidates check neither.

| Form | LUT4 | FF | Engine out of context | router2 |
|---|---|---|---|---|
| release RTL 6517ccf | 40,735 | 52,199 | 127.9 MHz | converged |
| entries in flip-flops, oldest of several matches by a priority chain | 45,389 | 54,197 | 104.4 MHz | overused 13,000 to 22,000 at iteration 10 to 14, then rising |
| entries in flip-flops on one write bus, a second insert of a flow never checked | 44,798 | 54,242 | 106.3 MHz | overused 12,000 to 16,000 at iteration 9 to 13, then rising |
| entries in a distributed RAM (4a5f718) | 43,511 | 52,804 | 105.2 MHz | overused 459 to 3,598 at its lowest (iteration 18 to 36), then rising to 5,843 to 12,136 |
| lean form (b315c44) | 42,230 | 52,781 | not run | seed 1 held 780 to 1,000 from iteration 24 to 40 and rose to 3,803 at 68; seeds 2 to 4 rose to 5,200, 16,831 and 11,586 |

The placer's wire length on seed 1 was 495,086 for 4a5f718 and 480,741 for b315c44 against
452,484 for the release, 9.4 % and 6.2 % more. Each run was stopped once every seed's overuse had risen for ten iterations.
Synthesis of the flow engine alone puts the growth of 4a5f718 (2,753 LUT4) mostly in two
banks of twenty 40-bit compares against the pending inserts' bucket and tag, about 700 LUT4
each: one for the head operation before its merge, one to mark a second insert of a flow at
its join. The ninth window check adds about 600 LUT4, and the entry builder moved from the
loop to the join. The lean form takes out about 1,300 LUT4 of that and still does not
route. The router's failure looks like the eight-entry stash and the re-lookup queue above:
every addition of about 1,300 LUT4 or more to the engine has failed to route on this die so
far, while the slot's 146 LUT4 did. Both forms stay in the history (fce8004 and 3c029e4,
where `make flow-test`, `make tb-short` and `make tb-held-seeds` run them) and main keeps the
released engine. On 3c029e4 the lean form's own flow-test gives 22 passed, 2 failed: deferral
and relookup_stale still expect the first of two pending entries to be checked, and deferral
reports one lookup that missed an entry it had to see, not yet explained.

The lean form was also synthesized without wide LUTs (`-nowidelut`, 42,161 LUT4), since the
failure is one of wire. The placer's wire length grew instead (495,254 to 502,909 on seeds 1
to 4 against 475,249 to 493,565), and router2 diverged the same way: overuse fell to 455 to
1,048 by iteration 24 to 36 and rose to 5,063 to 7,003 by iteration 40 to 64, when the run
was stopped. The flow keeps its wide LUTs.

What a routable repair needs is less logic near the loop, not more. Two ways not tried: give
the pending entry's check to a deferred lookup only, carrying the pending index that the
existing S9 compare already finds into its re-lookup, so no compare bank is added at the
merge; or take area out of the engine elsewhere (the deferral machinery and its 24-bit
allocation cycle would no longer be needed for answers).

## The pending check (commits 8c7cbdb to ea97a87)

The pending-entry forms above failed because a ninth window check sat in the loop with a
compare bank of its own in front of it. In the pending check a pending insert still keeps
the entry it will write, built at its cookie result, but only a miss is checked against it,
after S9, in a unit of its own that reads one entry and forms the bounds for one scale pair
(specification, Verdicts). The loop loses its own entry builder and gains nothing but the
register that takes the insert's entry. Each form below was placed and routed on seeds 1 to
4 side by side with the release flow, except where the table says otherwise.

| Form | LUT4 | FF | Placer wire, seeds 1 / 2 / 3 / 4 | router2 |
|---|---|---|---|---|
| release RTL 6517ccf | 40,735 | 52,199 | 452,484 on seed 1 | converged on every seed |
| 8c7cbdb, entries in four new block RAMs | 41,453 | 53,140 | 489,459 / 467,510 / 466,891 / 479,722 | seed 1 fell to 6 overused wires at iteration 180 and rose to 15,340 at 345, seeds 2 to 4 bottomed at 4,216, 1,544 and 2,199 by iteration 22 and rose |
| entries in distributed RAM (run by hand) | 41,540 | 53,130 | 468,329 / 468,380 / 472,277 / 480,371 | seed 1 routed and ran timing ripup to the 1,500-iteration limit, core_clk 73.48 MHz; seeds 2 to 4 bottomed at 2,191 to 2,545 and rose |
| dd20109, the match vector reduced pairwise, scales from the RAM | 41,710 | 53,025 | 490,209 / 470,993 / 470,676 / 481,991 | lowest 472, 3,258, 749 and 111, then rising on every seed |
| 1e3f2f0, rounding without adders, one compare per entry | 41,643 | 52,945 | 476,493 / 467,945 / 470,263 / 456,979 | seed 4 routed (no overuse from iteration 94); seeds 1 to 3 bottomed at 90, 3,518 and 5,120 and rose |
| 0782609, the check's bounds a cycle after its scales | 41,688 | 53,119 | 474,277 / 471,180 / 466,422 / 480,015 | seed 4 routed in 113 iterations and missed core_clk at 74.93 MHz; seeds 1 to 3 bottomed at 110, 56 and 2,312 and rose with 5,400 to 8,600 arcs failing timing |

Two things were read from these runs. A router2 heat map of seed 3 of 8c7cbdb (its
`--router2-heatmap` output, iteration 32, run by hand) put almost all of the overuse in
columns 104 to 127 and rows 16 to 55, and by net in the pending-insert compare bank and
its write side (`pend_match` 1,279 of 4,138 overused wires, then `pend_bucket`, `join_tag`,
`pend_tag`, `pend_in`, `join_bucket` and `check_pending`). That bank was in the released
engine too, but a placement dump of the same seed showed the new check's logic packed
beside it, at columns 105 to 111, with the four block RAMs in the row below. The
distributed-RAM and reduction commits took loads off the bank and let the RAM sit with
its readers. Second, on the seeds that diverged late, overuse turned upward when the arcs
failing timing grew. Seed 1 of the distributed-RAM form missed core_clk through the new
check's bounds (the entry's scales, a shift and a 32-bit add in one cycle), and seed 4 of
0782609 through the re-lookup slot's new enable, 13.35 ns with 12.26 ns of routing from
a flop through three LUTs to the clock enable of the slot's 250-bit register:

```
engine.s9_hit..._TRELLIS_FF_Q_1.Q (38,8) -> ... (48,31) -> (44,32) -> engine.again_slot_TRELLIS_FF_Q_18.CE (86,39)
1.08 ns logic, 12.26 ns routing
```

Commit 0782609 moved the bounds a cycle after the scale read, and ea97a87 keeps the
slot's enable one level from registers by letting a miss take the slot only in the cycle
its occupant is taken, not in the cycle it is discarded. Without timing-driven ripup
(seeds 2 and 3 of 8c7cbdb, run by hand) overuse still rose after iteration 20, so the
flag stays.

The release run of ea97a87 (release run record) placed seeds 1 to 4 at 473,249,
490,043, 471,122 and 472,419. Seed 1 routed without overuse by iteration 236 and ran
timing ripup to router2's limit of 1,500 iterations with 560 to 650 arcs failing, and
missed core_clk at 61.99 MHz (clk125 and every receive clock met). Its worst path is the
entry builder at the cookie result, whose first stage forms the scales from the
registered cookie scale and the server scale, shifts the window and adds it, then
reduces the low 21 bits for the rounding, 16.13 ns with most of it in routing between
columns 88 and 98:

```
server_wscale_engine (54,49) -> engine.commit_plan_key... (90,42) -> engine.result_fresh.s1_advance ... (91,49)
16.13 ns, core_clk 61.99 MHz
```

Seed 4 held one overused wire from iteration 1,083 to 1,807 and was stopped, and seeds 2
and 3 diverged (lowest 1,575 and 623 overused wires, then rising past 7,600 and 9,000
with thousands of arcs failing timing) and were stopped. The flow engine alone reached
98.08 MHz out of context against its 100 MHz target. The next steps this record points
to are a register between the entry builder's scales and its adders, and its rounding
in a stage of its own, as the loop had them, and less logic beside the pending-insert
compare bank. Main keeps the released engine, and the pending-check commits stay in its
history through a merge that keeps main's tree.

## The pending check closed (commits 80eb1b3 to 1342d75)

The entry builder now forms its scales from the verifier's registered outputs in the cycle
of the cookie result, registers the raw sums of its first stage, and rounds them in the
second. Out of context the flow engine went from 98.08 MHz (ea97a87) to 120.47 MHz
(80eb1b3). The same commit checks a miss against any pending insert of its flow that S1 has
not taken and lets an insert whose entry a check changed skip its lookup. Its routing
still failed on three seeds, and two later forms added the two-place re-lookup slot ahead
of the ports and the check on the newest insert. Each was placed and routed on seeds 1 to
4 side by side with the release flow, and seeds that diverged were stopped.

| Form | LUT4 | FF | Engine out of context | router2, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| 80eb1b3, builder in two stages | 41,471 | 53,229 | 120.5 MHz | lowest 44, 409 and 19 overused wires, then rising; seed 4 routed in 95 iterations and met every clock (core_clk 76.37 MHz) |
| 62d8b3a, two-place slot, newest insert | 41,659 | 53,523 | 119.1 MHz | seed 3 routed and met every clock (core_clk 78.66 MHz); seeds 1, 2 and 4 diverged |
| b9d8930, slot enables one LUT from flops | 41,758 | 53,524 | 126.1 MHz | lowest 261, 413, 2,489 and 600, with almost no arc failing timing, then rising |

The slot first moved its second entry up in the cycle its head left, which put the
deferral check in front of the 250-bit slot register's select. Out of context that was
the engine's worst path (103.8 MHz) until the move waited for a flop. On seed 3 of
62d8b3a the worst core_clk path was still the slot's load select, 12.71 ns with 6.68 ns
of routing to the far end of the register:

```
engine.defer_early..._TRELLIS_FF_Q [83,38] -> ... slot_load_second [75,43] -> engine.again_slot_TRELLIS_FF_Q_35 [113,47]
12.71 ns, core_clk 78.66 MHz
```

b9d8930 makes the S9 miss flag a register, so both slot registers' enables are one LUT
from flops. Its seeds then diverged with hardly any arc failing timing, which points at
wire, not timing. A router2 heat map of seed 1 (run by hand, same placement) put 308 of
the 492 overused wires at iteration 40 in columns 112 to 127, rows 32 to 47, and 1,620 of
3,280 at iteration 70. By net the overuse there is the loop's own bound buses
(`loop_end_floor`, 78 at iteration 40 and 492 at 70, and the check units' scales), S1's
grant record and request buses, and of the new logic the entry builder's output
(`fresh_next`, 146 at iteration 70) and the slot's load data (`again_next`, 74). Alternate
router2 weights (`--router2-alt-weights`, seeds 1 and 2, run by hand) left 4,417 and
5,354 overused wires at iterations 45 and 33 and were stopped.

1342d75 keeps the pending entries in one distributed RAM instead of two. The check reads
it in two cycles of each check, and the insert takes its entry in the cycle after its
merge or the one after that, whichever is free. That removes the copy beside the loop
and its 72-bit write bus.

It routed worse. With one copy the RAM's read data serves both the check and the loop, and
the placer wire length on seeds 1 to 4 was 503,687, 499,142, 503,149 and 484,085 against
501,742, 485,821, 511,438 and 499,038 for b9d8930. Overuse bottomed at 1,430, 1,497, 1,169
and 4,557 wires by iteration 16 to 24 and rose on every seed, and the run was stopped.
Across these four forms only seed 4 of 80eb1b3 and seed 3 of 62d8b3a routed, both with
the placer's lowest wire length of their form (478,510 and 486,640), and seed 1 never did.
Every form stays at least 30,000 wires (7 %) above the release engine's 452,484, all of
it in the corner where the loop's eight window checks already take most of the routing.

## The window checks' bounds as top bits and carries (commits 8c0b240 and edb5fe3)

The heat map above put the overuse among the loop's bound buses. Each of the eight window
checks received three fifteen-scale tables of 11-bit bounds, 495 bits, and picked two
entries by its entry's scales. A bound is the top 11 bits of a segment value plus a
term of the scale, so it is the value's top bits, the term's top bits and the carry out
of the low 21 bits. 8c0b240 forms the tops and the fifteen carries of each bound at the
merge and lets each check add its own scales' terms in its first stage, an 11-bit sum
in place of a fifteen-way pick, so 94 bits reach the checks. The flow engine out of
context reached 113.4 MHz. flow-test (26 cases, every window check against the model) and
tb-short (53 cases) pass.

The placer's wire length fell to 457,291, 459,644, 471,442 and 456,289 on seeds 1 to 4,
within 1 to 4 % of the release engine's 452,484, and router2 converged on three seeds:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 145.5 | 139.3 | 125.8 | not routed |
| core_clk | 75 | 74.76 | 75.84 | 76.91 | not routed |
| rgmii_rxc[0..7], worst | 125 | 144.3 | 144.6 | 149.0 | not routed |

Seed 1 routed without overuse by iteration 94 and missed core_clk by 43 ps on one net,
the shared core reset from its synchronizer to the host bus's previous secret:

```
core_rst_TRELLIS_FF_Q [81,78] -> host.secret_prev_TRELLIS_FF_Q_248 [18,60]
0.46 ns clock to output, 12.56 ns routing, 0.36 ns setup: 13.38 ns, core_clk 74.76 MHz
```

Seed 4 bottomed at 472 overused wires by iteration 25 and rose to 1,674 at 82, with 748
arcs failing timing. The run (a release run started on 8c0b240) was stopped there.
edb5fe3 gives the host bus its own copy of the core reset synchronizer, as every port
already has, released on the same edge, and the release run of edb5fe3 (release run
record) lays it out again.

The bound carries took 2,388 LUT4 out of the synthesized design (39,370 LUT4 and 53,099
flip-flops on edb5fe3, against 41,758 and 53,524 on b9d8930), since the forty-five 32-bit
bound adders at the merge and the twenty-four fifteen-way picks give way to forty-five
21-bit carries and twenty-four 11-bit sums. The release run of edb5fe3 placed seeds 1 to
4 at 477,123, 461,706, 479,914 and 464,041:

| Seed | router2 | Result |
|---|---|---|
| 1 | lowest 11 overused wires at iteration 102, then 30 to 60 with up to 100 arcs failing timing through iteration 205 | stopped, not routed |
| 2 | no overuse from iteration 270, then timing ripup with 33 to 59 arcs failing | stopped in timing ripup |
| 3 | lowest 539 at iteration 30, rising to 2,354 at 55 | stopped, not routed |
| 4 | no overuse at iteration 77 | every clock met: clk125 137.49 MHz, core_clk 78.03 MHz, worst receive clock 142.47 MHz (port 0) |

The worst core_clk path of seed 4 is the insert queue's head register into itself through
its pop, 12.82 ns with 11.17 ns of routing from (64,31) to (106,42). The same queue's pop
was the flow engine's worst path out of context on 1342d75. So the carries bring the
wire back to within 2 to 6 % of the release engine and route three seeds of 8c0b240 and
one of edb5fe3, but the committed seed routed only on 8c0b240, where it missed by the
reset net, and not on edb5fe3. Main keeps the released engine, and both commits stay in
its history through a merge that keeps its tree.
