# ACK-flood filter line card

This is the FPGA image of an eight-port gigabit line card that filters forged TCP ACKs. The card sits inline on four links. Each link has an outside RGMII port on the left edge of the device and an inside port on the right, and a frame received on one port of a link leaves on the other. Every non-SYN TCP segment is checked against a per-flow window digest held in a two-choice cuckoo table in an external 512K x 72 synchronous SRAM. A segment passes if its sequence and acknowledgement numbers fall inside what the two sides have announced, and the digest is then advanced in place. A segment that misses the table is checked as a SYN cookie of our own format, and a valid cookie inserts the flow. A host reaches control, statistics and the cookie secret over SPI, and a host watchdog drops the link relays to bypass when it lapses.

The device is a Lattice LFE5U-85F, speed grade 7, in the CABGA554 package. All RTL is SystemVerilog, built with open tools only: Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog. The specification is doc/specification.rst, the register and port behaviour is doc/interface.rst and the review of the plan is doc/design_review.rst. The hand-off documents are the pin and bank plan (doc/pins.rst), the clock and reset plan (doc/clocks_resets.rst), the floorplan (doc/floorplan.rst) and the I/O timing budgets (doc/budgets/).

## Test command

```
make ci
```

This is what CI runs (through `.ci/run`, which first checks the installed tools). It lints the whole design, runs every unit test and the short top-level testbench, synthesizes and packs the design, checks the pin plan and runs the planted-fault check. Each check prints one line, and the run closes with `N passed, N failed`. A check that cannot run counts as failed.

## Make targets

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` (plain, and with the simulation assertions and trace), Yosys `read_slang` and an `iverilog -g2012` compile of the whole design |
| `make synth` | Yosys synthesis of `ackf_top` for the ECP5 (`syn/synth.tcl`) |
| `make pack` | nextpnr-ecp5 packing of the synthesized design with the constraint file, without placement |
| `make pins` | checks `constraints/ackf_top.lpf` against the bank plan, the top-level ports and the Trellis package database |
| `make pins-doc` | checks the generated tables of `doc/pins.rst` against the constraint file (`scripts/pin_tables.py`) |
| `make pinplan` | regenerates the constraint file from `scripts/pinplan.py` |
| `make pnr` | full place and route with the static placer and router2 with timing-driven ripup on the committed seed (1) and seeds 2 to 4, side by side on four cores (15 to 20 minutes for a seed that meets timing, up to about 75 for one that does not), with the port block RAMs anchored by `pnr/anchors.py` and the GR_PCLK clock routes locked by `pnr/clock_routes.py` |
| `make bitstream` | ecppack of the committed seed; a seed that missed timing is packed into `ackf_top.timing-failed.bit`, not for use (the bitstream is never committed) |
| `make ooc` | out-of-context timing of single units (`make ooc-flow_engine` for one) |
| `make results` | writes utilization, Fmax per clock, hold results, worst paths and a placement picture of the last `make pnr` to `runs/pnr/` |
| `make faults` | plants every fault of `faults/table.tsv` in its own copy of the committed tree and checks that a check catches it |
| `make release` | every CI check, then place and route beside both full-length runs, the gate-level run, the models and the out-of-context runs, then the bitstream, results, crossings, I/O budgets, floorplan and census, from a clean work tree |
| `make tb-short`, `make tb-long`, `make tb-full`, `make tb-full-live`, `make tb-full-loaded`, `make tb-in-phase` | the top-level testbench: short, the long overload cases, full length with random forged ACKs, full length with 30 % of them on live 4-tuples, full's traffic on a table first filled to its rated load, and the design review's in-phase load (`tb/README.md`) |
| `make tb-coverage`, `make tb-4state`, `make tb-gate`, `make tb-gate-units` | line coverage of the short cases, the four-state Icarus run, the smoke test on the synthesized netlist, units of the netlist against their RTL |
| `make model`, `make model-faults` | the two Murphi ordering models, and their deliberate faults |
| `make live-forgery` | the model's run of forged ACKs on live 4-tuples |
| `make lane-mutants`, `make sramhost-negative`, `make tb-seen-to-fail`, `make tb-gate-seen-to-fail` | planted faults of the lane, SRAM and host unit tests, the top-level testbench and the gate-level model check |
| `make forged-rate`, `make hash-study` | the model's random forged-ACK run at rated load, and the bucket spread study of the hash |
| `make tx-registers`, `make tx-registers-test` | every RGMII transmit ODDRX1F fed straight from `clk125` flops, with no asynchronous reset on or one register behind TX_CTL (`doc/clocks_resets.rst`, Transmit output registers), and the check failing on planted bad netlists |
| `make crossings`, `make floorplan`, `make census` | clock-crossing check, placement summary, and the failing endpoints of core_clk and clk125 by unit with their levels of logic (`scripts/census.py`), of a routed seed |
| `make io-budgets` (`rgmii-budget`, `sram-budget`, `spi-budget`), `make budget-test` | the I/O timing budgets of a routed seed, and each budget failing on planted bad inputs |
| `make lane-levels`, `make mac-port-timing`, `make stash-study` | levels of logic of every lane path, the MAC on its pins out of context, and the model's stash study under the card's S1 shares |
| `make mac-test`, `make lane-test`, `make flow-test`, `make flow-multiply-test`, `make sram-test`, `make host-test`, `make model-test`, `make datapath-test` | unit tests |

Every stage writes under `build/`, in a directory named by a hash of its input files and tool versions, so a result is reused as long as its inputs are unchanged and rebuilt when any of them changes. A fresh clone has no `build/`, and the Makefile creates it.

## Pins and clocks

The pin plan is generated by `scripts/pinplan.py` from the Trellis database and checked by `scripts/check_pins.py`. Every one of the 226 pins has a LOCATE and an IO_TYPE that matches its bank's VCCIO.

| Bank | VCCIO | Pins | Use |
|---|---|---|---|
| 0 | 1.8 V | 32 | SRAM data |
| 1 | 1.8 V | 40 | SRAM clock, control, address and data |
| 2 | 1.8 V | 25 | SRAM data |
| 3 | 2.5 V | 48 | inside ports 4 to 7 |
| 6 | 2.5 V | 42 | outside ports 0 and 1, PHY resets, PHY interrupts, LEDs |
| 7 | 2.5 V | 29 | outside ports 2 and 3, MDIO, reference clock |
| 4 | 3.3 V | 10 | SPI, host interrupt, relays, card reset |
| 8 | 3.3 V | 0 | configuration only |

| Clock | Frequency | Source |
|---|---|---|
| ref_clk | 25 MHz | pin C2 (ULC_GPLL0T_IN) |
| rgmii_rxc[0..7] | 125 MHz | PHY receive clocks on PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1, PCLKT3_0, PCLKT3_1, GR_PCLK3_0, GR_PCLK3_1 |
| clk125 | 125 MHz | EHXPLLL CLKOP, VCO 750 MHz / 6 |
| core_clk | 75 MHz | EHXPLLL CLKOS, VCO 750 MHz / 10 |
| osc_clk | 2.4 MHz nominal | OSCG, 310 MHz / 128 |

The constraint file gives FREQUENCY for the reference clock and every receive clock, and nextpnr derives the PLL outputs. No allow-fail or allow-unconstrained option is used anywhere.

## Planted faults

`faults/table.tsv` lists faults planted in copies of the design to show that the checks catch them. `scripts/faults.py draw` picks source lines with a seeded generator and gives each a fault from a fixed list of operators: an inverted condition, a swapped operand, an off-by-one constant, a dropped term or a stuck-at value in the RTL, and a changed IO_TYPE, a LOCATE moved to another bank, a changed FREQUENCY or a removed constraint in the constraint file. Each row names the make targets that must catch it (lint and the short testbench for RTL, the pin check for constraints). `make faults` copies the committed tree once per fault, plants the fault, runs those targets and passes only if every fault makes at least one of them fail while all of them pass on an unplanted copy.

A row is found by the content of its line and the line before it, never by number, so a fault follows its line when the file is edited. When a line is rewritten, its row is updated to the new text. Rows are only ever added. A row leaves the table only if its fault does not build or its logic is deleted, and a fault shown to be equivalent stays listed with status `equivalent` while another is drawn.

## Status

Release 1.1 is commit 103c567. Its RTL is that of commit 75238b1, and its tree adds the
testbench fixes, the planted-fault table and the records of commit 7715ff5 and the
documents after it. Every figure below comes from runs of that RTL on this machine, each
named in its line or in `runs/`. The release was not run as one `make release` in a clean
clone: place and route ran in the integration work tree, and the long simulations, the
sign-off checks and the bitstream in a clean work tree of 7715ff5 with an empty HOME, side
by side (`runs/release.md`). Every missed target and failing test stands in the known
issues below.

The main line has one RTL change after the release, commit 9203cdb: S1's round robin
reads a register of the ports ahead of each port, so its take is four to five levels
instead of 11 to 13 (`runs/flow_engine_timing.md`). On it, seeds 1 and 4 meet every clock
(core_clk 77.0 and 79.8 MHz, clk125 134.6 and 130.7 MHz, worst receive clock 141.1 and
149.9 MHz), seed 3 misses receive clock 0 at 123.4 MHz, and seed 2 was stopped while
routing (`runs/pnr.md`), so the main line names seed 1 as its committed seed. CI passes
on it (below). Its long simulations, sign-off checks and bitstream have not been run;
the figures in the table below are those of the release.

### Met

| Check | Result |
|---|---|
| CI (`make ci` through `.ci/run` in a clean clone, empty HOME) | 17 passed, 0 failed on the release tree (f52bec8, about 470 s) and on the main line with the S1 change (d8d9445, about 490 s) |
| planted faults (`make faults`) | 5 of 5 active faults caught (3 RTL, 2 constraint); F002 is listed as equivalent on its rewritten line and F006 was drawn in its place |
| short top-level testbench (`make tb-short`) | 33 passed, 0 failed: the release's 25 phases, the request slices across a table reset (DR-18) and the heaviest FIFO traffic, a late drop and a late pass with their counters and records, the run at 105 % of the engine's rate, the design review's in-phase load, and capture-shed-short, the overload phases now checking 4 us |
| fabric and receive clocks after routing | every clock met on the committed seed 3 and on seed 4: clk125 138.4 and 133.2 MHz, core_clk 75.5 and 75.3 MHz, worst receive clock 147.8 and 133.3 MHz against 125 (`runs/pnr/fmax.txt`, `runs/pnr.md`); seed 1 misses (below); no allow-fail or allow-unconstrained option |
| hold after routing | no violation on any routed seed |
| census of the committed seed (`make census`) | no failing endpoint in core_clk (117,221 timed) or clk125 (8,056) |
| bitstream (`make bitstream`) | `ackf_top.bit` of seed 3 packs, 1,648,694 bytes (not committed) |
| full-length run (`make tb-full`) | 100 ms on eight ports at line rate, 64-byte frames, 90 % random forged ACKs: 1,190,400 frames, 2,263,247 verdicts equal to the model, no legitimate segment dropped, no lookup shed or resolved late, worst latency 1.809 us |
| full-length run at the rated table load (`make tb-full-loaded`, 10 ms, seeds 1 and 2) | the table filled through the card's own handshakes at 1.5 M flows/s under the line-rate mix to 315,206 and 315,187 flows (60.1 % of the slots) with no eviction, then 10 ms of full's traffic: 5,237,408 and 5,218,629 verdicts equal to the model over fill and measurement, no legitimate segment dropped, none shed or resolved late, worst latency 2.049 and 2.061 us |
| the 4 us bound | every frame of every tb-short phase within 4 us, overloads included: under a valid-cookie flood on all eight ports (capture-shed-short, engine-overload) the worst frame leaves 2.78 and 2.84 us after its last byte against 9.6 us on release 1.0, and with a receive link 8 % faster than its transmit link (hold-buffer-full) 3.50 us against 78.8 us, the excess of 189 frames dropped by the start deadline |
| the 105 % overload (tb-short, overload-105) | 267 operations lost against an excess of 282 (4.5 % of the offer; 364 before the S1 credit change), none after its lookup was granted |
| random forged ACKs through the model (`make forged-rate`) | 31 in 10^9, 3.1e-8, bar 1e-6, at the rated load of 60 % (6 threads, `runs/forged_rate.md`) |
| gate-level smoke test (`make tb-gate`) | smoke-traffic and smoke-relays pass on the synthesized netlist |
| four-state run (`make tb-4state`) | no unknown control output after reset (1 passed, 0 failed) |
| line coverage of rtl/ by the short cases (`make tb-coverage`) | 97.5 % (2,929 of 3,005 lines), bar 90 % |
| ordering models (`make model`) | both pass (667,848 and 1,100,599 states); the deliberate faults give their counterexamples (`runs/murphi.md`) |
| pins, banks and I/O standards (`make pins`, `make pins-doc`) | 226 pins match the package database, the bank plan and the pin tables of `doc/pins.rst`; the constraint file is that of release 1.0 |
| clock crossings in the routed design (`make crossings`, seed 3) | 232 crossing groups, every path within its bound |
| I/O budgets (`make io-budgets`, seed 3) | RGMII, SRAM and SPI budgets pass with every margin positive at both ends of every assumed range, the receive delay now settable per port over SPI (`doc/budgets/`); `make budget-test` fails each planted bad input |

Out-of-context timing of single units, speed grade 7, each asked for about a third
above its clock. The figures come from the branch runs named in each record, not from
one run of 75238b1, and the same unit moves by up to 10 % between seeds.

| Unit | Clock | Target | Fmax | Record |
|---|---|---|---|---|
| MAC on its pins, clk125 / rgmii_rxc / core_clk | 125 / 125 / 75 MHz | 167 / 167 / 100 MHz | 211.4 / 230.5 / 188.2 MHz | `runs/mac_timing.md` |
| port lane (parser and hold buffer) | 75 MHz | 100 MHz | 167.2 MHz | `runs/lane_timing.md` |
| flow engine | 75 MHz | 100 MHz | 117.7 / 116.9 MHz (seeds 1 and 2) | `runs/flow_engine_timing.md`, `runs/deadline.md` |
| SRAM controller, clk125 / core_clk | 125 / 75 MHz | 166 / 100 MHz | 201.7 / 153.9 MHz | `runs/sram_reset.md` |
| host bus with drop capture | 75 MHz | 100 MHz | 153.9 MHz | `runs/drop_capture.md` |
| cookie verifier, hash | 75 MHz | 150 MHz | 222 MHz; hash 144.3 / 137.9 MHz (missed) | `runs/flow_engine_timing.md` |

### Known issues

- **Timing is met on two of four seeds, with little margin.** The committed seed 3 and seed 4 meet every clock, by 0.7 and 0.4 % in core_clk. Seed 1 misses core_clk at 73.6 MHz through S1's take (engine.take_choice into held_valid_next, 13.59 ns with 10.92 ns of routing) and receive clocks 2 and 4 at 123.0 and 122.9 MHz through the RX MAC's long-frame flag, and seed 2 misses core_clk at 64.2 MHz, also in S1 (engine.take_choice into port_choice, 15.57 ns with 12.98 ns of routing). The census (`runs/pnr.md`) shows that what is left on the passing seeds is routing between registers one or two levels apart, so more margin needs shorter S1 logic and fewer nets across the die rather than a placement change.
- **Release 1.1 was not made by one `make release` from a clean clone.** Its stages ran separately on the same RTL (`runs/release.md`), and the main line's S1 change after it has only its CI and its routing. The out-of-context table mixes branch runs.
- **A new flow's entry can follow its handshake ACK by up to 4.6 us** when its insert waits for a stash entry (rated-load fill, seed 1, `runs/cuckoo_load.md`), so a server segment inside that time would be dropped. No test covers it and no counter counts held inserts.
- **Legitimate segments can be lost under a sustained forgery of their own 4-tuple.** At a 30 % share of forged ACKs on live 4-tuples and window scale 14, `make tb-full-live` (10 ms, commit 3c10c09) dropped 105 of about 12,000 legitimate segments, and the model drops the same ones (`runs/live_forgery.md`). Random forged ACKs, which the requirement's bar is about, do not cause this.
- **Above the rated rates frames are dropped late.** Lookups past LOOKUP_DISCARD_AGE are discarded at S1 and frames past their verdict or start deadline are dropped (counter 15, drop reason 9), legitimate ones included. At the rated rates none is (tb-full, in-phase). The deadline's VERDICT_LATENCY of 64 cycles is the worst measured, not a proven worst case: with every operation reading four slots above 15 M operations/s a granted lookup can miss its deadline, and no case offers that load. A frame dropped by its start deadline is told apart by the testbench only by its port, its timing and the counters.
- **Counter 9 and the hold buffer's refusal are no longer reached by any tb-short case**, because no frame stays in the store past its start deadline.
- **I/O timing rests on hand budgets with assumed figures** (PHY data valid window, board skew, the delay cell's step, the global clock insertion delay, the SRAM's data sheet figures and the SPI host's timing, each marked in `doc/budgets/`). The receive delay is now set per port over SPI (RX_DELAY0 to 7), so a board can be centred without a new image, but the DELAYF cell's control behaviour (load, direction, one tap per MOVE) is assumed from the primitive's ports, since no Lattice description was found here. None of these figures has been measured on the board.
- **The gate-level models are our own.** `make tb-gate` uses the testbench's DP16KD and MULT18X18D models, which follow Yosys's cell descriptions, not a Lattice simulation library (`runs/tb_gate.md`).
- **The hash misses its own out-of-context target** of 150 MHz (144.3 and 137.9 MHz, `runs/flow_engine_timing.md`), twice its 75 MHz clock; the routed design meets core_clk with it.
- **Short aging periods take engine capacity.** Below an EPOCH_PERIOD of about 100 ms the scrubber takes grants that line-rate lookups need (DR-19, by reasoning only).
- **Planted-fault coverage has gaps.** F002 (a FIFO full flag stuck at 0) is equivalent on its rewritten line, the gated flag of the TX and SRAM FIFOs, because no traffic sets those flags and their writers see no free space during a reset (`runs/queues.md`). F006 (the request slice taking while full) is caught by the slice's unit test but not by tb-short, whose traffic no longer fills a request slice. Lane mutant rows 22 and 32 are caught only by the runner's time-out.
- **A transmit reset ends a cut frame with one byte of TX_ER**, but a card or power-up reset sends none, and a frame cut this way is not counted in port counter 11.
- **Only gigabit links are supported**: at 10 Mb/s the receive-clock detector would quarantine the port.
- **The learning interval passes every forged ACK that misses** while it lasts; it is off by default.
- **802.1Q and stacked VLAN tags are not parsed**, and the VLAN is not in the flow key. The requirements ask for both, on the same pins, and they are not built yet.
- **Size against the requirements' estimates** (estimates, not targets): routed, 62,129 of 83,640 logic cells (74.3 %) and 50,762 flip-flops against about 50,300 LUTs estimated, up from 57,383 and 45,184 on release 1.0, mostly in registers that the level budget added; 142 of 208 block RAMs against 116; 24 multipliers as estimated.
- **The three place-and-route scripts repeat their report and failure helpers** (`pnr/anchors.py`, `pnr/clock_routes.py`, `pnr/regions.py`, about 15 lines), because nextpnr runs each as a script of its own.
- **The queues and short-overflow cases repeat their counter comparison** (`tb/sim/fifo_cases.cpp` and `tb/sim/overflow_cases.cpp`, about 15 lines), and the queues copy lacks the length-error check and the check that every good frame counts in exactly one of counters 5, 6, 7 and 9.
- **Parts of the specification predate the deadline**: its list of drop reasons lacks reason 9 (the interface has it), and the copy and release cost, the TX FIFO row of the buffer sizes and the long-frame paragraph of the latency budget predate the transmit room test. The start-deadline branch's last mutant rows and lane test phases are not in this tree.
- **router1 stalls** on this design, so the flow uses router2.
