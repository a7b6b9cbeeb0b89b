# ACK-flood filter line card

This is the FPGA image of an eight-port gigabit line card that filters forged TCP ACKs. The card sits inline on four links. Each link has an outside RGMII port on the left edge of the device and an inside port on the right, and a frame received on one port of a link leaves on the other. Every non-SYN TCP segment is checked against a per-flow window digest held in a two-choice cuckoo table in an external 512K x 72 synchronous SRAM. A segment passes if its sequence and acknowledgement numbers fall inside what the two sides have announced, and the digest is then advanced in place. A segment that misses the table is checked as a SYN cookie of our own format, and a valid cookie inserts the flow. A host reaches control, statistics and the cookie secret over SPI, and a host watchdog drops the link relays to bypass when it lapses.

The device is a Lattice LFE5U-85F, speed grade 7, in the CABGA554 package. All RTL is SystemVerilog, built with open tools only: Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog. The specification is doc/specification.rst, the register and port behaviour is doc/interface.rst and the review of the plan is doc/design_review.rst. The hand-off documents are the pin and bank plan (doc/pins.rst), the clock and reset plan (doc/clocks_resets.rst), the floorplan (doc/floorplan.rst) and the I/O timing budgets (doc/budgets/).

## Test command

```
make ci
```

This is what CI runs (through `.ci/run`, which first checks the installed tools). It lints the whole design, runs every unit test and the short top-level testbench, synthesizes and packs the design, checks the pin plan and the transmit output registers, and runs the planted-fault check. Each check prints one line, and the run closes with `N passed, N failed`. A check that cannot run counts as failed.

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
| `make release` | every CI check, then place and route beside both full-length runs, the gate-level run, the models and the out-of-context runs, then the bitstream, results, crossings, I/O budgets, floorplan and census, from a clean work tree (the models need rumur from Debian's packages, which CI does not install) |
| `make tb-short`, `make tb-long`, `make tb-full`, `make tb-full-live`, `make tb-full-loaded`, `make tb-in-phase` | the top-level testbench: short, the long overload cases, full length with random forged ACKs, full length with 30 % of them on live 4-tuples, full's traffic on a table first filled to its rated load, and the design review's in-phase load (`tb/README.md`) |
| `make tb-coverage`, `make tb-4state`, `make tb-gate`, `make tb-gate-units` | line coverage of the short cases, the four-state Icarus run, the smoke test on the synthesized netlist, units of the netlist against their RTL |
| `make model`, `make model-faults` | the two Murphi ordering models, and their deliberate faults |
| `make live-forgery` | the model's run of forged ACKs on live 4-tuples |
| `make lane-mutants`, `make sramhost-negative`, `make tb-seen-to-fail`, `make tb-gate-seen-to-fail`, `make flow-seen-to-fail` | planted faults of the lane, SRAM and host unit tests, the top-level testbench, the gate-level model check and the flow engine testbench's injections |
| `make forged-rate`, `make hash-study` | the model's random forged-ACK run at rated load, and the bucket spread study of the hash |
| `make tx-registers`, `make tx-registers-test` | every RGMII transmit ODDRX1F fed straight from `clk125` flops, with no asynchronous reset on or one register behind TX_CTL (`doc/clocks_resets.rst`, Transmit output registers), and the check failing on planted bad netlists |
| `make crossings`, `make floorplan`, `make census` | clock-crossing check, placement summary, and the failing endpoints of core_clk and clk125 by unit with their levels of logic (`scripts/census.py`), of a routed seed |
| `make io-budgets` (`rgmii-budget`, `sram-budget`, `spi-budget`), `make budget-test` | the I/O timing budgets of a routed seed, and each budget failing on planted bad inputs |
| `make tb-findings` | the testbench's cases held-late-pass, three-move-chain-answer and two-move-chain-answer on seeds 1 to 3, failing while any run fails, outside CI |
| `make flow-findings` | the flow engine testbench's long cases at the specification's bars (flood_loaded, inphase_rated), failing while flood_loaded fails, outside CI |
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

The main line's RTL logic is that of commit 6517ccf, and every figure below comes from one
`make release` of commit c5d5a9a, which has that RTL, in a clean clone with an empty HOME
(36 passed, 1 failed, `runs/release.md`), unless its line names another run. The one
failure was flow-seen-to-fail racing flow-test's build of the same simulator. CI now runs
it a stage later, and run alone in that clone it passed (49 passed). The commits after
c5d5a9a change only testbenches, records, documents and the CI stage order, and the
pending-entry forms merged at a5299be and 814bd8f were taken out again at ddf35bd, and the
pending-check commits 8c7cbdb to ea97a87 and their closing forms 3834ef9 to edb5fe3 are
in the history through merges that keep this tree (4cc3705, fbc6693 and 6c9abb7). The committed
place-and-route seed is 1. Every layout is placed and routed from the RTL alone, and no
ECO or routing patch has been used, so none is kept. Every missed target and failing test
stands in the known issues below.

### Met

| Check | Result |
|---|---|
| CI (`make ci` through `.ci/run` in a clean clone, empty HOME) | 20 passed, 0 failed on commit 3efe25b (RTL of 6517ccf), flow-seen-to-fail in its second stage; the same checks in the release run of c5d5a9a |
| planted faults of the testbenches | `make flow-seen-to-fail` 49 passed on 24cf5e8 (in CI); `make tb-seen-to-fail` 55 passed, 0 failed on the testbench of 24cf5e8 (early-untaken in aging-admission among them) |
| planted faults (`make faults`) | 5 of 5 active faults caught (3 RTL, 2 constraint); F002 is listed as equivalent on its rewritten line and F006 was drawn in its place |
| short top-level testbench (`make tb-short`) | 46 passed, 0 failed in the release run, and aging-admission also on seeds 2 and 3 (`runs/aging_admission.md`): the control case (watchdog across core and card resets, period 0, the first commit, counters 10 and 11 of a cut-through oversize SYN, the error byte on transmit and card resets) and aging-admission (the epoch stepping with the loop full, and server answers right behind their handshake ACKs: five and nine inserts into closed pairs evicting at once, nine into open pairs holding five inserts for the stash with every ACK passing at its cookie result and every answer passing, the deferred ones on their re-lookups, and six into open pairs with one-move chains) |
| handshake ACKs whose inserts wait for the stash | pass at their cookie result: ages 86 to 116 in held-insert-answer on seeds 1 to 3 with five inserts held until ages 211 to 314, worst verdict age 153 in tb-full-loaded, no verdict withheld anywhere |
| fabric and receive clocks after routing | every clock met on all four seeds, the committed seed 1 included: clk125 134.5 / 139.1 / 130.3 / 129.3 MHz, core_clk 78.2 / 77.0 / 77.0 / 78.8 MHz, worst receive clock 137.2 / 130.9 / 174.7 / 132.9 MHz on seeds 1 to 4 (`runs/pnr/fmax.txt`, `runs/pnr.md`); no allow-fail or allow-unconstrained option |
| hold after routing | no violation on any seed |
| census of the committed seed (`make census`) | no failing endpoint in core_clk (120,163 timed) or clk125 (8,088) |
| transmit output registers (`make tx-registers`) | 48 ODDRX1F cells on 8 ports fed straight from clk125 flops |
| bitstream (`make bitstream`) | `ackf_top.bit` of seed 1 packs, 1,677,951 bytes (not committed) |
| full-length run (`make tb-full`) | 100 ms on eight ports at line rate, 64-byte frames, 90 % random forged ACKs: 1,190,400 frames, every one of 4,522,590 checks passed, no legitimate segment dropped, none shed or resolved late, 3 misses deferred and passed on their re-lookups, worst latency 2.403 us |
| full-length run at the rated table load (`make tb-full-loaded`) | a fill through the card's own handshakes at 1.5 M new flows/s to 312,625 flows with no eviction, then 10 ms at line rate: 10,135,181 checks passed, no legitimate segment dropped, none late, 35 misses deferred and passed on their re-lookups (oldest granted at age 114), worst latency 2.558 us |
| the 4 us bound | every frame of every tb-short phase within 4 us, overloads included (worst 3.50 us in short-overflow); with a receive link 8 % faster than its transmit link (hold-buffer-full) the excess of 189 frames is dropped by the start deadline |
| the 105 % overload (tb-short, overload-105) | 267 operations lost against an excess of 282 (4.53 % of the offer), none after its lookup was granted |
| random forged ACKs through the model (`make forged-rate`) | 31 in 10^9, 3.1e-8, bar 1e-6, at the rated load of 60 % (`runs/forged_rate.md`) |
| gate-level smoke test (`make tb-gate`) | smoke-traffic and smoke-relays pass on the synthesized netlist |
| four-state run (`make tb-4state`) | no unknown control output after reset |
| line coverage of rtl/ by the short cases (`make tb-coverage`) | 98.8 % (3,146 of 3,184 lines), bar 90 % |
| ordering models (`make model`) | both pass (667,848 and 1,100,599 states); the deliberate faults give their counterexamples (`runs/murphi.md`) |
| pins, banks and I/O standards (`make pins`, `make pins-doc`) | 226 pins match the package database, the bank plan and the pin tables of `doc/pins.rst`; the constraint file is that of release 1.0 |
| clock crossings in the routed design (`make crossings`, seed 1) | 240 crossing groups, every path within its bound |
| I/O budgets (`make io-budgets`, seed 1) | RGMII, SRAM and SPI budgets pass with every margin positive at both ends of every assumed range (`doc/budgets/`); `make budget-test` fails each planted bad input |

Out-of-context timing of single units, speed grade 7, each asked for about a third
above its clock. The MAC, host bus and flow engine figures come from the release run, the others from
the runs named in each record, and the same unit moves by up to 10 % between seeds.

| Unit | Clock | Target | Fmax | Record |
|---|---|---|---|---|
| MAC on its pins, clk125 / rgmii_rxc / core_clk | 125 / 125 / 75 MHz | 167 / 167 / 100 MHz | 218.3 / 224.7 / 184.8 MHz | release run, `runs/tx_error.md` |
| port lane (parser and hold buffer) | 75 MHz | 100 MHz | 167.2 MHz | `runs/lane_timing.md` |
| flow engine | 75 MHz | 100 MHz | 127.9 MHz (seed 1) | release run |
| SRAM controller, clk125 / core_clk | 125 / 75 MHz | 166 / 100 MHz | 201.7 / 153.9 MHz | `runs/sram_reset.md` |
| host bus with drop capture | 75 MHz | 100 MHz | 148.9 MHz | release run |
| cookie verifier, hash | 75 MHz | 150 MHz | 222 MHz; hash 144.3 / 137.9 MHz (missed) | `runs/flow_engine_timing.md` |

### Known issues

- **Timing is met with little margin.** The committed seed 1 meets clk125 by 7.6 % (134.5 MHz, the SRAM controller's drive reset register into a data pin's output buffer, 7.44 ns with 6.88 ns of routing) and core_clk by 4.3 % (78.2 MHz, port 3's hold-buffer reset copy into its RX FIFO entry, 12.80 ns with 11.71 ns of routing). What is left is routing between registers one or two levels apart. An earlier RTL missed core_clk on seed 1 at 74.6 MHz by one such net (`runs/pnr.md`), so a small change can still move a seed across the line.
- **Release 1.1 misses the timing bar.** Its committed seed 1 misses core_clk at 73.6 MHz and receive clocks 2 and 4 at 123.0 and 122.9 MHz, seed 2 misses core_clk at 64.2 MHz, and seeds 3 and 4 meet every clock (RTL of commit 75238b1, `runs/pnr.md`).
- **A server's answer that arrives while its flow's insert is still held can be resolved late.** A handshake ACK passes when its cookie check ends, and a segment of its flow that reaches S8 before the flow's insert is deferred and looked up again behind it (specification, Verdicts). The deferred segment keeps its own age limit, of which its first pass has often used more than 100 cycles, so an answer whose own insert is held for a stash entry much longer than that is discarded at S1 and resolved late. Two cases of `make tb-findings` fail on this engine (`runs/aging_admission.md`): three-move-chain-answer, nine handshake ACKs at one instant whose inserts each start a chain of three moves, loses the ninth answer on seeds 1 to 3 (its insert taken at S1 280 to 283 cycles after its cookie result, the answer's re-lookup discarded, engine counter 12 and a port counter 15 each up by one), and held-late-pass loses the ninth set's answer on seeds 1 and 3. two-move-chain-answer, the same burst with chains of two moves, passes, because its ninth insert is taken while the answer is 83 to 87 cycles old. What limits it is the four-entry stash held by displacement chains, and five repairs are recorded. An eight-entry stash and a re-lookup queue of its own did not route, a ninth window check of every lookup against a pending insert's entry (fce8004, and a lean form at 3c029e4) did not route, and the pending check, in which only a miss is checked against the one pending insert of its flow after S9, passes every case above on seeds 1 to 3 and both full-length runs (commit ea97a87) but does not close timing: its release run missed core_clk at 61.99 MHz on seed 1 through the entry builder at the cookie result, and seeds 2 to 4 did not route, with router2's overuse gathered at the pending-insert compare bank (`runs/pnr.md`, `runs/release.md`). Its closing forms (commits 80eb1b3 to 1342d75) split the entry builder into two stages (the engine out of context rose from 98.1 to 120 to 126 MHz), check a miss against the newest of several waiting inserts, give the re-lookup slot two places served ahead of the ports, and let an insert whose entry a check changed always write it. They pass tb-short (53 cases, a two-insert burst among them), the chain cases and held-late-pass on seeds 1 to 3, and the unit testbench (26 cases), but of sixteen seed runs over four forms only two routed, seed 4 of 80eb1b3 and seed 3 of 62d8b3a, each meeting every clock, and the committed seed 1 never did. A router2 heat map put the overuse in the corner where the loop's eight window checks share their fifteen-scale bound buses (`runs/pnr.md`, `runs/aging_admission.md`). Two later forms send each window check the bounds' top bits and one carry per scale instead (commits 8c0b240 and edb5fe3), which brings the placer's wire length back to within 1 to 6 % of the released engine's and takes 2,388 LUT4 out. Seeds 2 and 3 of 8c0b240 and seed 4 of edb5fe3 met every clock, seed 1 of 8c0b240 missed core_clk by 43 ps (74.76 MHz) on the shared core reset's route to the host bus, and seed 1 of edb5fe3, which gives the host bus a reset copy of its own, did not route. The release run of edb5fe3 passed every simulation, both full-length runs included (`runs/release.md`). Main keeps the released engine. Neither ordering model covers the deferral; it rests on the engine's assertions and the two testbenches.
- **Lookups below their port's share are lost when a handshake flood meets a loaded table.** Inserts held for a stash entry keep their insert-queue reservations. With valid handshakes at line rate on the four outside ports of a table at the rated load, all 16 reservations are taken, S1 admits no port, and 9 of 800 lookups of inside ports far below their share were discarded at S1 and resolved late (`make flow-findings`, case flood_loaded, a failing test). On an empty table, or with two flooded ports, nothing is lost. This is above the rated new-flow rate.
- **The hash seed resets to a weak value.** HASH_SEED resets to 0, which makes the seed words s8 and s9 equal s0 and s1, the kind of seed with which anyone can build five flows on one bucket pair. The card filters with whatever seed it holds, so the host must write a random seed before it enables filtering.
- **Five flows on one bucket pair cannot all be held.** An insert into a closed pair evicts the stalest occupant at once (engine counter 7), and the evicted flow's later segments miss. With a random HASH_SEED such a set is about 3e-16 likely at the rated load, but a badly chosen seed (HASH_SEED4 equal to HASH_SEED0) lets anyone who knows it build one. A new flow whose slots hold three flows of its own pair and one of another is not closed. When the pair's flows share the tag, the move's tie rule (slot `tag[0] ^ moves[0]`) picks the same slot of a bucket on every visit and can miss the foreign entry, so the chain runs its 31 moves, holds inserts behind it and evicts (flow engine unit case closed_pair, its open form).
- **Above the rated rates frames are dropped late.** Lookups past LOOKUP_DISCARD_AGE are discarded at S1 and frames past their verdict or start deadline are dropped (counter 15, drop reason 9), legitimate ones included. Under a flood of valid handshakes on every port (engine-overload) 787 of 3,576 handshake ACKs were resolved late, and at 5 % above the engine's rate (overload-105) 157 frames were lost (tb-short on seed 1, RTL of 6517ccf). At the rated rates no lookup is discarded (tb-full, tb-full-loaded, in-phase). The deadline's VERDICT_LATENCY of 64 cycles bounds a hit or a drop by an argued 60 cycles (58 the worst seen in the testbench), not by a proof, and a valid cookie's pass, which leaves with its cookie result, falls under the same bound. The 24-bit allocation cycle of a queued re-lookup rests on an argued bound on the hold (about 1 ms against 223 ms), not a proof.
- **Legitimate segments can be lost under a sustained forgery of their own 4-tuple.** At a 30 % share of forged ACKs on live 4-tuples and window scale 14, `make tb-full-live` (10 ms, commit 3c10c09) dropped 105 of about 12,000 legitimate segments, and the model drops the same ones (`runs/live_forgery.md`). Random forged ACKs, which the requirement's bar is about, do not cause this.
- **Counter 9 and the hold buffer's refusal are no longer reached by any tb-short case**, because no frame stays in the store past its start deadline.
- **I/O timing rests on hand budgets with assumed figures** (PHY data valid window, board skew, the delay cell's step, the global clock insertion delay, the SRAM's data sheet figures and the SPI host's timing, each marked in `doc/budgets/`). The receive delay is set per port over SPI (RX_DELAY0 to 7), but the DELAYF cell's control behaviour (load, direction, one tap per MOVE) is assumed from the primitive's ports, since no Lattice description was found here. None of these figures has been measured on the board.
- **The transmit error byte rests partly on reasoning.** `make tx-registers` shows every transmit pin fed straight from flops with no asynchronous clear within one register of TX_CTL, but it looks only one register back, and the order in which the TX FIFO's read side and the TX MAC see a reset (a three-flop against a two-flop chain) and the reset's minimum length of four clk125 periods are argued, not checked. A frame leaving when the PLL loses lock may end without TX_ER, because clk125 comes from that PLL.
- **The gate-level models are our own.** `make tb-gate` uses the testbench's DP16KD and MULT18X18D models, which follow Yosys's cell descriptions, not a Lattice simulation library (`runs/tb_gate.md`).
- **The hash misses its own out-of-context target** of 150 MHz (144.3 and 137.9 MHz, `runs/flow_engine_timing.md`), twice its 75 MHz clock.
- **Short aging periods take engine capacity.** At the rated rates one sweep of the scrubber (2^18 scrubs) fits in an epoch only from an EPOCH_PERIOD of 69 ms (by reasoning, in the specification), and below about 100 ms the scrubber takes grants that line-rate lookups need (DR-19). With a shorter period a slot is cleared only if its 2-bit age is two or three epochs behind when the sweep reaches it.
- **IRQ_STATUS[1] after a reset relies on the reset's length**: the lapsed flag's two-flop synchronizer has no reset, so the flag is right only because every core reset lasts longer than that synchronizer, which the reset stretcher gives and no check asserts (by reasoning).
- **A sender with short preambles can outrun the transmit side.** The RX MAC takes frames after one preamble byte and 8-byte gaps, so 64-byte frames can arrive every 74 byte times against the 80 that the transmit side needs; the drift argument assumes full preambles, and the excess is dropped late.
- **Planted-fault coverage has gaps.** F002 (a FIFO full flag stuck at 0) is equivalent on its rewritten line, the gated flag of the TX and SRAM FIFOs, because no traffic sets those flags and their writers see no free space during a reset (`runs/queues.md`). F006 (the request slice taking while full) is caught by the slice's unit test but not by tb-short, whose traffic no longer fills a request slice. Lane mutant rows 22 and 32 are caught only by the runner's time-out.
- **Only gigabit links are supported**: at 10 Mb/s the receive-clock detector would quarantine the port.
- **The learning interval passes every forged ACK that misses** while it lasts; it is off by default.
- **802.1Q and stacked VLAN tags are not parsed**, and the VLAN is not in the flow key. The requirements ask for both, on the same pins, and they are not built yet.
- **Size against the requirements' estimates** (estimates, not targets): routed, 63,730 of 83,640 logic cells (76.2 %) and 52,127 flip-flops against about 50,300 LUTs estimated; 142 of 208 block RAMs against 116; 24 multipliers as estimated.
- **The three place-and-route scripts repeat their report and failure helpers** (`pnr/anchors.py`, `pnr/clock_routes.py`, `pnr/regions.py`, about 15 lines), because nextpnr runs each as a script of its own.
- **The queues and short-overflow cases repeat their counter comparison** (`tb/sim/fifo_cases.cpp` and `tb/sim/overflow_cases.cpp`, about 15 lines), and the queues copy lacks the length-error check and the check that every good frame counts in exactly one of counters 5, 6, 7 and 9.
- **Parts of the specification predate the deadline**: the copy and release cost, the TX FIFO row of the buffer sizes and the long-frame paragraph of the latency budget predate the transmit room test. The start-deadline branch's last mutant rows and lane test phases are not in this tree.
- **The aging-admission case's own checks are seen to fail only by hand.** Its injections, listed in `tb/README.md`, were each run once with `--inject=` and fired their checks, but `make tb-seen-to-fail` runs only early-untaken of them, so a later change that stops one from firing would go unnoticed.
- **Some checks of the flow engine testbench were seen to fail only in a patched copy**: the checks of four_reads and flood_empty were each made to fail once with a wrong expectation in a copy outside the tree, which no make target can repeat. The scoreboard's checks of the deferral rule and those of deferral, relookup_stale, closed_held, stash_full and inphase_empty have injections that `make flow-seen-to-fail` runs (49 passed on commit 6517ccf, and CI runs them).
- **Some new code repeats itself**: `rtl/lib/async_fifo.sv` writes the read side's clear list twice, once for the asynchronous and once for the synchronous read reset, because yosys-slang accepts only the reset alone in the condition of an asynchronous clear, and `tests/unit/mac/tb_mac_port.sv` repeats its counter checks in several phases.
- **router1 stalls** on this design, so the flow uses router2.
