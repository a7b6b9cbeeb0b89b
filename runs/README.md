# Run results

Each file here holds the figures of one kind of run, with the commit it was made from at its top.

| Path | Contents | Written by |
|---|---|---|
| pnr/fmax.txt | Fmax of every clock on the four seeds, hold violations, nextpnr's exit | `make results` |
| pnr/utilization.txt | device use after routing on the committed seed, and synthesis cell counts | `make results` |
| pnr/worst_paths.txt | the critical path of every clock and crossing, and the routed delay of each clock crossing | `make results` |
| pnr/placement.png | placement of the committed seed, one square per tile coloured by unit | `make results` |
| pnr/census.txt | failing endpoints of core_clk and clk125 on the committed seed, by unit, with levels of logic and routing share | `make census` |
| release.md | each `make release` run, failures included, and the fix that followed | by hand |
| pnr.md | record of each place-and-route run that decided something | by hand |
| signoff.md | clock-crossing check and I/O budget runs on routed seeds | by hand |
| flow_engine_timing.md | out-of-context timing of the flow engine, run by run | by hand |
| mac_timing.md | the receive MAC and RX FIFO write side in the RXC domain, their levels, harness and out-of-context timing, and the differential run against the old MAC | by hand |
| tx_error.md | the transmit error byte under resets and port counter 11, the testbench's failures before the fix and the harness timing | by hand |
| lane_timing.md | out-of-context timing of the parser, hold buffer and whole lane at 140 MHz, with the lane's changes of behaviour | by hand |
| drop_capture.md | out-of-context timing of the hold buffer, parser and host bus with drop capture, and the synthesis size change | by hand |
| tb_full.md | full-length top-level runs against the model | by hand |
| tb_gate.md | gate-level smoke run, its first failure and the block RAM model | by hand |
| shed_bound.md | the one-waiting-lookup admission, its runs, the review that showed a shed at the rated load, and its revert | by hand |
| deadline.md | the discard of old lookups at S1, its unit cases, latencies and out-of-context timing, and the short testbench before the hold buffer's late resolution | by hand |
| sram_reset.md | SRAM writes cut by a table reset, the drain before the pads are reset, and the unit case that shows it | by hand |
| tb_overflow.md | the FIFO and hold-buffer overflow case and planted fault F002 | by hand |
| queues.md | the queues case: request slices across a table reset (DR-18), and how full each FIFO gets under traffic | by hand |
| forged_rate.md | the model's random forged-ACK run at rated load | `make forged-rate` |
| live_forgery.md | the model's forged ACKs on live 4-tuples | by hand |
| cuckoo_load.md | table load, move limit and hash fold study, and the stash under the card's S1 shares (`make stash-study`) | by hand |
| murphi.md | the two ordering models and their deliberate faults | by hand |
| aging_admission.md | the aging-admission case on seeds 1 to 3: a held insert granted in time, the aging-epoch counter race and its fix, and the other short cases on seeds 2 and 3 | by hand |

In the placement picture a legend under the grid names the colours: MACs blue, lanes green, cross-die stages light blue, flow engine red, window checks dark red, cookie verifier and hash brown, valid map pink, SRAM controller orange, host bus purple, everything else grey. A paler square holds fewer cells.
