Clock and reset plan
====================

The card has one PLL, eight receive clocks from the PHYs and the on-chip
oscillator. The 25 MHz reference drives the PLL, whose VCO runs at 750 MHz and
gives ``clk125`` and ``core_clk``. Each PHY's RXC clocks its own port's receive
path, and the watchdog runs on ``osc_clk`` so that it keeps working when the
reference or the PLL fails.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Logic
   * - ``ref_clk``
     - pin C2 (ULC_GPLL0T_IN)
     - 25 MHz
     - 40 ns
     - PLL reference only
   * - ``rgmii_rxc[p]`` (rx_clk of port p)
     - RXC of port p, on a PCLKT or GR_PCLK pin of its bank
     - 125 MHz, +/-100 ppm
     - 8 ns
     - IDDRX1F capture, in-band status, RX MAC, RX FIFO write side, RXC divider
   * - ``clk125``
     - EHXPLLL CLKOP, VCO / 6
     - 125 MHz
     - 8 ns
     - TX MACs, ODDRX1F transmit cells, TX FIFO read sides, SRAM controller
       issue and capture, forwarded SRAM clock
   * - ``core_clk``
     - EHXPLLL CLKOS, VCO / 10
     - 75 MHz
     - 13.33 ns
     - parsers, hold buffers, flow engine, valid map, window check, cookie
       verifier, host bus, link monitors, reset control
   * - ``osc_clk``
     - OSCG, DIV = 128
     - 2.42 MHz nominal
     - 413 ns
     - watchdog, relay drive, oscillator power-on counter

Each RXC reaches the IDDRX1F cells of its port over a primary clock, which makes
it arrive later than the data it clocks. The PHY centres RXC on the data at the
pins, and every RXD and RX_CTL input passes a DELAYF that puts the clock edge back
near the middle of the eye. It starts at 37 taps (50 taps on ports 6 and 7, whose
RXC is on a GR_PCLK pin), and the host can move it per port. The RGMII budget
derives both values.

The PLL's third output (CLKOS2, 125 MHz at its own phase) is built but disabled
while the SRAM read capture works on ``clk125``. The host's SPI clock is not a
clock of the design: SCK, CS_N and MOSI are sampled in ``core_clk``.

``clk125`` and ``core_clk`` share the VCO, but we treat them as unrelated. nextpnr
times each clock on its own and reports only the longest path between two
clocks, without checking it, so every transfer between any two clocks goes
through one of the synchronizers below and ``make crossings`` bounds each of
them in the routed design.

Crossing mechanisms
-------------------

Six mechanisms are used, and nothing else may carry a signal from one clock
to another.

.. list-table::
   :header-rows: 1

   * - Mechanism
     - Module
     - Stages
     - Bound on each routed path
   * - Gray-pointer FIFO
     - ``async_fifo``
     - 2 flops, then a Gray-to-binary register
     - source pointer flop to first stage under one period of the faster clock,
       and the skew between the bits of one pointer under the same figure
   * - Gray frame count
     - ``mac_port`` (frame ends in the TX FIFO)
     - 2 flops, then a decode register
     - as for a FIFO pointer
   * - Two-flop synchronizer
     - ``sync_bits``
     - 2 flops
     - source flop or pin to first stage under one destination period
   * - Reset synchronizer
     - ``reset_sync``
     - 3 flops, asserted at once, released on the third edge
     - every path into the flops' asynchronous set under four destination
       periods
   * - Quasi-static register
     - ``watchdog`` (period)
     - none, loaded on a synchronized event
     - under one destination period, and held still by protocol for much longer
   * - Input delay control
     - ``rgmii_rx`` (delay stepper)
     - none, the stepper's flops drive the I/O cells directly
     - under one source period

A Gray pointer changes one bit per step, so a sample taken while it moves is
either the old or the new value as long as every bit reaches the first stage
within one period of the faster clock. A longer path, or more skew than that
between bits, would let the first stage see two steps at once, one old bit and
one new, which decodes to a pointer that was never written. That is why the
bound is the faster period and not the destination period.

A reset synchronizer is asserted at once and released by its three flops, so
the release may arrive at any time. Its assertion only has to reach every part of
a reset group while the reset is held, and every reset is held for at least 16
core cycles (213 ns). The bound is four destination periods (32 ns at 125 MHz,
53 ns at 75 MHz), which leaves every group more than 150 ns in reset together.

A two-flop synchronizer needs the level at its input to be steady for a
destination period, so one period is the bound. Every signal through
``sync_bits`` is either a single bit or a group of bits that are used one at a
time or filtered, as listed below.

The DELAYF cells of a receive port take LOADN, MOVE and DIRECTION from three
flops of the port's delay stepper in ``core_clk``. nextpnr times these inputs
against the cell's RXC, which has no relation to ``core_clk``. The stepper sets
DIRECTION two cycles before it raises MOVE for two cycles and holds it for three
cycles after, so a cell steps once per pulse on whichever MOVE edge it acts, and
each control only has to arrive within one ``core_clk`` period. LOADN changes only
at a core reset.

The FIFO memory itself is written in one clock and read in the other, but never
at the same address at the same time. A word is written on the edge that
advances the write pointer, and the reader can first fetch it three read edges
after the pointer reaches its first stage. For a distributed-RAM FIFO the path
from the write clock through the RAM to the read-data register must therefore be
under three read periods. For a block-RAM FIFO the two ports have separate
clocks and no timing arc between them.

Crossings in the RTL
--------------------

Every instance is listed once. Per-port instances exist eight times, one for each
value of ``p``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Mechanism
     - From
     - To
     - What crosses
     - Bound
   * - ``ports[p].mac.rx_fifo``
     - Gray-pointer FIFO, 36 x 1024, block RAM
     - ``rgmii_rxc[p]``
     - ``core_clk``
     - received frame words; write and read pointers
     - 8 ns
   * - ``ports[p].mac.tx_fifo``
     - Gray-pointer FIFO, 36 x 1024, block RAM
     - ``core_clk``
     - ``clk125``
     - transmit frame words; write and read pointers
     - 8 ns
   * - ``ports[p].mac`` frame-end count
     - Gray frame count, 4 bits
     - ``core_clk``
     - ``clk125``
     - number of frame ends written to the TX FIFO
     - 8 ns
   * - ``ports[p].mac.link_sync``
     - two-flop, 4 bits
     - ``rgmii_rxc[p]``
     - ``core_clk``
     - in-band link, speed and duplex
     - 13.33 ns
   * - ``ports[p].mac.rxc_sync``
     - two-flop, 1 bit
     - ``rgmii_rxc[p]``
     - ``core_clk``
     - RXC divided by 8 (15.6 MHz), watched for toggles
     - 13.33 ns
   * - ``ports[p].mac.sent_sync``
     - two-flop, 1 bit
     - ``clk125``
     - ``core_clk``
     - toggle on the last byte of every frame that leaves whole (counter 10)
     - 13.33 ns
   * - ``ports[p].mac.error_sync``
     - two-flop, 1 bit
     - ``clk125``
     - ``core_clk``
     - toggle on every byte sent with TX_EN and TX_ER (counter 11)
     - 13.33 ns
   * - ``ports[p].mac.tx_stop_sync``,
       ``tx_fifo.sync_read_reset.read_clear_sync``
     - two-flop, 1 bit; three flops in the FIFO
     - ``clk125`` (asynchronous assertion)
     - ``clk125``
     - transmit flush, which the TX MAC takes as its only reset and the TX
       FIFO's read side as its synchronous clear
     - 8 ns
   * - ``ports[p].mac.rx_reset``
     - reset synchronizer
     - ``core_clk``
     - ``rgmii_rxc[p]``
     - receive reset request (host pulse or quarantine)
     - 32 ns
   * - ``ports[p].mac.status_reset``
     - reset synchronizer
     - ``core_clk``
     - ``rgmii_rxc[p]``
     - power-up reset (PLL unlocked or card reset), for the status decoder and
       RXC divider
     - 32 ns
   * - ``ports[p].mac.count_reset``
     - reset synchronizer
     - ``core_clk``
     - ``clk125``
     - power-up reset, for the two frame count toggles
     - 32 ns
   * - ``ports[p].mac.tx_flush_core_reset``, ``tx_flush_reset``
     - reset synchronizers
     - ``clk125`` and ``core_clk``
     - ``core_clk`` and ``clk125``
     - either TX reset or core reset, to drop a frame tail and clear the frame
       count on both sides; the ``core_clk`` copy is also held by ``tx_stop``,
       like the TX FIFO's write side
     - 53 ns and 32 ns
   * - ``ports[p].mac.receive_io`` delay stepper
     - input delay control
     - ``core_clk``
     - ``rgmii_rxc[p]`` (the five DELAYF cells)
     - LOADN, MOVE and DIRECTION
     - 13.33 ns
   * - ``sram.command_fifo``
     - Gray-pointer FIFO, 102 x 16, distributed RAM
     - ``core_clk``
     - ``clk125``
     - SRAM commands; write and read pointers; RAM read within 24 ns
     - 8 ns
   * - ``sram.response_fifo``
     - Gray-pointer FIFO, 82 x 64, block RAM
     - ``clk125``
     - ``core_clk``
     - read data with tag and epoch; write and read pointers
     - 8 ns
   * - ``sram.busy_sync``
     - two-flop, 1 bit
     - ``clk125``
     - ``core_clk``
     - SRAM pipeline busy, held 8 cycles after the last response
     - 13.33 ns
   * - ``sram.sram_reset``, ``sram.core_reset``
     - reset synchronizers
     - ``core_clk`` and ``clk125``
     - ``clk125`` and ``core_clk``
     - either half of the table reset, so both sides restart together
     - 32 ns and 53 ns
   * - ``resets.card_reset_sync``
     - two-flop, 1 bit
     - pin ``card_reset_n``
     - ``core_clk``
     - card reset
     - 13.33 ns
   * - ``resets.table_sram_state_sync``
     - two-flop, 1 bit
     - ``clk125``
     - ``core_clk``
     - table reset state of the SRAM side
     - 13.33 ns
   * - ``resets.tx_copies[p].tx_reset_sync``, ``resets.table_sram_reset_sync``
     - reset synchronizers
     - ``core_clk`` and the PLL lock
     - ``clk125``
     - TX and table reset holds, power-up
     - 32 ns
   * - ``resets.power_up_core_sync``, ``core_reset_sync``,
       ``core_copies[p].core_reset_sync``, ``table_core_reset_sync``
     - reset synchronizers
     - PLL lock
     - ``core_clk``
     - power-up
     - 53 ns
   * - ``host.spi.pin_sync``
     - two-flop, 3 bits
     - pins ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``core_clk``
     - SPI pins, sampled and edge-detected
     - 13.33 ns
   * - ``host.status_sync``
     - two-flop, 4 bits
     - PLL lock, ``osc_clk``, pins ``mdio``
     - ``core_clk``
     - PLL lock, watchdog lapsed, MDIO inputs
     - 13.33 ns
   * - ``host.phy_int_sampler``
     - two-flop, 2 bits
     - pins ``phy_int_n``
     - ``core_clk``
     - PHY interrupts for STATUS[7:6] and IRQ_STATUS[5:4]
     - 13.33 ns
   * - ``host.relay_back``
     - two-flop, 4 bits
     - ``osc_clk``
     - ``core_clk``
     - relay drive, read back for STATUS and the epoch clock
     - 13.33 ns
   * - ``host.relay_watchdog.input_sync``
     - two-flop, 6 bits
     - ``core_clk``, PLL lock
     - ``osc_clk``
     - restart toggle, PLL lock, relay requests
     - 413 ns
   * - ``host.relay_watchdog.period``
     - quasi-static register, 16 bits
     - ``core_clk``
     - ``osc_clk``
     - WATCHDOG_PERIOD, loaded on a restart, and its test for 0 into the lapsed
       flag in the same cycle
     - 413 ns

Every ``async_fifo`` also holds two reset synchronizers of its own
(``wr_reset``, ``rd_reset``), one per side, both fed by the OR of the two side
resets, so a reset of either side restarts both pointer sets together. A FIFO
built with ``READ_RESET_STAGES`` above zero (the TX FIFOs, with three) clears its
read side through ``read_clear_sync``, a copy of ``rd_reset``'s output through
that many flops, and that copy also holds ``wr_reset``, so the writer never
samples a read pointer from before the clear.

Multi-bit groups through two-flop synchronizers are safe for these reasons:

* ``link_sync``: the core side takes a new link state only after two
  consecutive samples agree, so a sample taken while the bits change is never
  used. The bits may arrive up to one core period apart.
* ``pin_sync`` (SPI): SCK is edge-detected and MOSI is taken on the first core
  edge that sees SCK high. MOSI changes at the falling SCK edge, 40 ns away, so
  it is steady whenever it is sampled.
* ``status_sync``, ``phy_int_sampler``, ``relay_back`` and ``input_sync``: every
  bit is used on its own, and a relay request or a relay state that arrives one
  cycle before its neighbours is harmless.

The watchdog period crosses without a synchronizer. The watchdog reads
WATCHDOG_PERIOD only in the ``osc_clk`` cycle in which it sees the restart toggle
change, at most three ``osc_clk`` cycles (1.3 us nominal) after a WATCHDOG write.
In that cycle it copies the period into its own register, and the lapsed flag
takes the test of the period for 0. Two SPI writes are at least one 56-bit
transaction apart (4.5 us at 12.5 MHz), so the period register is steady for
more than 3 us on both sides of the load.

The TX FIFO and the frame-end count cross on separate synchronizers. The count
can be seen up to one core cycle and three ``clk125`` cycles (37 ns) before the
frame's last word reaches the head of the FIFO, because the FIFO moves its
pointer one core cycle after the write and then fetches through its block RAM
and prefetch registers. The transmit MAC starts only with a frame's first word at
the head and needs the second word twelve cycles later, after the preamble and
the first word's four bytes, so the earlier count is harmless.

How the bounds are checked
--------------------------

nextpnr ignores ``set_false_path`` on this architecture and does not check a
path between two clocks. It prints the longest such path per clock pair and
leaves it at that. ``make crossings`` therefore does its own analysis of the
routed design:

1. nextpnr reloads the routed netlist of the committed seed and writes an SDF
   with every cell and net delay (slow corner) of that routing.
2. ``scripts/check_crossings.py`` builds the timing graph from the netlist and
   the SDF, finds the clock of every flop, block RAM and I/O register from its
   clock net, and propagates the latest arrival from every launching clock to
   every register input. Primary inputs and the PLL lock count as asynchronous
   sources.
3. Its arrivals are compared with those in nextpnr's own report. None may be
   earlier than nextpnr's, which shows that the graph has no missing arc.
4. Every register input reached from another clock must be the first stage of
   one of the mechanisms above, with the right source and nothing else in front
   of it, and every path must be within its bound. A path into anything else
   fails the check, as does a block RAM with ports on two clocks outside a FIFO,
   a missing or unreadable report section, or a clock pair that nextpnr reports
   and the check did not find.

A path's delay is counted from the launching flop's clock pin to the capturing
flop's data pin, including setup. nextpnr gives the global clock networks no
delay, so neither does the check, and for a crossing that is what matters: the
two clocks have no fixed phase, and the Gray skew is a difference between data
paths. The reloaded design gives carry cells a slightly larger delay than the
routing run did (at most 0.07 ns per carry cell), which only makes the check more
cautious.

Flops are recognised by the names of the nets they drive, their cell names and
their source lines, because synthesis keeps few net names. The check also adds
the write-clock-to-output arc of distributed RAM (0.82 ns, speed grade 7, from
the Trellis timing database), which nextpnr leaves out, so a distributed-RAM
FIFO read counts as a crossing and a distributed RAM read in its own clock is
checked against that clock's period.

``make signoff-test`` runs the check on a small three-clock design built from the
same library and the same PLL settings. The design passes as written and fails
when one ``core_clk`` register drives ``clk125`` logic directly, which nextpnr
reports only as a 1.8 ns ``core_clk -> clk125`` path. It also fails when the
report loses its net timing section.

A path that starts at a pin or at the PLL lock output has no launching clock
edge, so its delay only shifts an event that is asynchronous anyway. The check
reports such paths but applies no bound to them.

Routed results
--------------

The figures below come from seed 1 of commit f376cec (slow corner), whose own
clocks did not meet timing (``core_clk`` 55.7 MHz). The check found every
crossing of the table above and nothing else: no register in one clock feeds
logic in another except through a listed synchronizer, and every block RAM with
two clocks is the memory of a synchronized FIFO (35 in all). Its arrivals agree
with nextpnr's report at 70,730 of 76,930 register inputs to within 0.1 ns and
are never earlier, and it found all 20 clock pairs that nextpnr lists.

.. list-table::
   :header-rows: 1

   * - Mechanism
     - From
     - To
     - Paths
     - Latest
     - Bound
     - Over the bound
   * - Gray pointers and frame counts
     - ``core_clk``
     - ``clk125``
     - 132
     - 1.58 ns
     - 8 ns
     - none
   * - Gray pointers
     - ``clk125``
     - ``core_clk``
     - 100
     - 1.57 ns
     - 8 ns
     - none
   * - Gray pointers
     - ``rgmii_rxc[p]``
     - ``core_clk``
     - 88
     - 1.59 ns
     - 8 ns
     - none
   * - Gray pointers
     - ``core_clk``
     - ``rgmii_rxc[p]``
     - 88
     - 1.55 ns
     - 8 ns
     - none
   * - distributed-RAM FIFO read
     - ``core_clk``
     - ``clk125``
     - 99
     - 0.94 ns
     - 24 ns
     - none
   * - two-flop synchronizers
     - ``rgmii_rxc[p]``, ``clk125``, ``osc_clk``
     - ``core_clk``
     - 55
     - 2.90 ns
     - 13.33 ns
     - none
   * - two-flop synchronizers and the watchdog period
     - ``core_clk``
     - ``osc_clk``
     - 21
     - 2.64 ns
     - 413 ns
     - none
   * - reset synchronizers
     - ``clk125``, ``rgmii_rxc[p]``
     - ``core_clk``
     - 81
     - 8.30 ns
     - 13.33 ns
     - none
   * - reset synchronizers
     - ``core_clk``
     - ``clk125``
     - 69
     - 10.06 ns
     - 32 ns
     - none
   * - reset synchronizers
     - ``core_clk``
     - ``rgmii_rxc[p]``
     - 72
     - 8.76 ns
     - 32 ns
     - none

The largest skew between the bits of one Gray pointer is 0.69 ns, and every data
crossing is within a quarter of its bound. The longest reset paths are the
branches of the core reset (one flop, ``resets.core_reset_sync``, in that commit)
to the TX FIFO, frame-tail and status synchronizers of the MACs, 8.0 to 10.1 ns.
They were first checked against one destination period and 14 of them missed. A reset synchronizer
resolves any arrival time, and the only requirement on its assertion is that it
reaches every part of its group while the reset is held, so the bound is now four
periods and all of them pass. The check reports them again if a branch ever comes
near that bound.

Two later changes shortened those branches. Since commit 1a7fc9b every port has
its own copy of the core and tx reset synchronizers, and the host bus has had one
of the core reset since the layouts of the pending check, where the shared core
reset's route to the host's secret registers took 12.56 ns. Since commit 61d62a2 the
status synchronizers take the power-up reset instead of the core reset. The
crossing check has not been run on a routing made after either change.

The delay controls were added after all of these routings. The check was run on
a small placed and routed design with one receive port and its stepper (ports of
port 0, static placer, seed 1), where the three controls of the five cells took
1.33 to 3.85 ns against their bound of 13.33 ns. With MOVE taken through a gate
instead of straight from the stepper's flop, the same design fails with ``delay
control MOVE of ... is not fed directly by a receive delay stepper``. The full
design has not been routed with them.

The check also times what nextpnr leaves out inside one clock: the write clock
of a distributed RAM through its read port. On f376cec the worst such path takes
11.52 ns of 13.33 ns (into a hold buffer of port 5). On b41bc33 it failed: from
``engine.op_table`` to the window check took 15.9 ns. The flow engine now
registers that read, which removed the path.

Resets
------

Every reset is asserted asynchronously and released on the third edge of its own
clock through a ``reset_sync``. Power-up is the PLL not locked or
``card_reset_n`` low, seen through ``card_reset_sync``. Host pulses from the
RESET register are stretched to 16 ``core_clk`` cycles in ``reset_ctrl`` before
they reach a synchronizer, so a pulse is never shorter than a cycle of the
slowest clock that must see it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Clock and synchronizer
     - Logic
     - Release
   * - core
     - RESET[1], ``card_reset_n``, PLL unlocked
     - ``core_clk``, ``resets.core_reset_sync`` for the centre and
       ``resets.core_copies[p].core_reset_sync`` for port p, all nine from the
       same input
     - centre: host bus registers (not the watchdog restart toggle, which has no
       reset) and capture store, the engine's copies of the host settings, the
       verdict pipeline, the engine-side request slices, the
       capture-rate pipeline and the counter event registers; port p: parser,
       hold buffer, the lane's verdict copy, the lane-side request slice, the
       frame, capture record and pop-count pipelines across the die and the core
       side of the MAC (RX FIFO read side, TX FIFO write side, frame tail drop)
     - third ``core_clk`` edge after the stretched pulse and power-up end
   * - tx
     - RESET[2], ``card_reset_n``, PLL unlocked
     - ``clk125``, ``resets.tx_copies[p].tx_reset_sync``, one per port from the
       same input
     - TX MAC of port p through ``ports[p].mac.tx_stop_sync``, cleared on the
       third ``clk125`` edge after the reset rises, and the TX FIFO read side
       through its ``read_clear_sync``, cleared on the fourth (each may take
       one edge more when its first flop resolves late, but the FIFO is never
       cleared before the MAC)
     - third ``clk125`` edge after the hold ends
   * - table
     - RESET[0], ``card_reset_n``, PLL unlocked
     - ``core_clk``, ``resets.table_core_reset_sync``; ``clk125``,
       ``resets.table_sram_reset_sync``
     - flow engine, valid map, window check, cookie verifier; the command
       slices and the response register between the engine and the SRAM
       controller; SRAM controller; both SRAM FIFOs. The request slices are not
       reset by it, but they are emptied while the table is not ready
     - once both halves have been seen in reset together, the SRAM queue is
       empty and the pulse has ended; then the valid map clears both copies
       (109 us) before STATUS shows the table ready
   * - rx[p]
     - RESET[8 + p], quarantine of port p, power-up
     - ``rgmii_rxc[p]``, ``ports[p].mac.rx_reset``
     - receive DV and ER registers, RX MAC, RX FIFO write side
     - third RXC edge after the request ends; a port without RXC stays in reset
   * - status of port p
     - power-up only
     - ``rgmii_rxc[p]``, ``ports[p].mac.status_reset``; ``clk125``,
       ``ports[p].mac.count_reset``; ``core_clk``, ``resets.power_up_core_sync``
     - in-band status decoder, RXC divider; the frame count toggles of counters 10
       and 11; link state filter, RXC presence counter and the port's link monitor
     - never held by quarantine or a host core reset, so the port still reports
       its link and a core reset quarantines no port
   * - watchdog
     - configuration only
     - ``osc_clk``, 16-cycle counter with an initial value
     - watchdog, relay drive
     - 16 ``osc_clk`` cycles (6.6 us) after configuration

The FIFOs and the SRAM controller combine resets across their two clocks:

* every ``async_fifo`` ORs its write and read resets and synchronizes the result
  into each side, so either side's reset empties the FIFO and shows full to the
  writer and empty to the reader until both sides are out of reset;
* a FIFO with ``READ_RESET_STAGES`` n clears its read side on read edge n + 1
  after either reset rises, and the reader may take words from before the reset
  until then, so both side resets must last longer than n + 1 read periods
  (every reset here lasts 213 ns or more). Its writer stays full until n read
  edges after the read side's synchronizer releases, and then three write edges
  more;
* ``sram_ctrl`` does the same with the two halves of the table reset;
* each ``mac_port`` ORs the TX reset with the core reset for its frame-end count
  and its frame-tail drop, on both sides, and for the TX MAC's ``tx_stop``, so a
  core reset also ends a leaving frame with TX_ER.

The time stamp counters (``time_base``) beside every parser, hold buffer and the
flow engine have no reset, like the port epochs and the table epoch, and start
from the configuration value of their flops. They must never be reset, because
every copy has to hold the same count as all the others, and a reset reaching one
unit a cycle later than another would set the two apart for good. Synthesis keeps the copies apart and ``syn/synth.tcl``
counts their flops after ``synth_ecp5``, so a merged copy fails the run.

The specification, section Resets, gives what each reset alone does to frames,
lookups and counters, and the first access after it.

Transmit output registers
-------------------------

Every RGMII transmit pin leaves through an ODDRX1F clocked by ``clk125``, and the
byte it sends is whatever its D0 and D1 inputs hold at the rising edge. A change
of those inputs between two edges that no edge decided is a race at the pin, so
``make tx-registers`` checks the synthesized netlist for these rules:

.. list-table::
   :header-rows: 1

   * - Pins
     - The ODDRX1F inputs D0 and D1 come from
     - Asynchronous set or reset allowed on those flops
   * - ``rgmii_tx_ctl[p]``, ``rgmii_txc[p]``
     - a constant or a ``TRELLIS_FF`` Q with no cell between, clocked on the
       rising edge of ``clk125``
     - none, and none on any register that reaches their D, CE or synchronous
       LSR through logic alone
   * - ``rgmii_txd[4p+3:4p]``
     - the same
     - a clear or set whose LSR is the Q of a ``clk125`` flop (the last stage of
       a reset synchronizer)

Every ODDRX1F must also have its RST tied low. A pin without its own ODDRX1F, an
input pin in front of a TX_CTL register or a cell type the check does not know
fails it.

The control pins are strict because a card reset, a transmit reset and a core
reset can each arrive while a frame is leaving, and that frame must end with one
byte time of TX_ER. A flop that is cleared at once drops TX_EN before any clock edge has
decided the error byte. The same holds one register back: if the TX MAC's enable
is cleared at once and the output stage only sees the reset a cycle later, the
edge in between sends TX_EN low with no TX_ER. The assertion of a reset
synchronizer reaches its group within four periods, not one, so two flops of
the same group can be cleared several edges apart. The reset therefore has to
enter the output stage as a data input through one register, and everything
that decides TX_CTL changes only on ``clk125`` edges. That includes the TX
FIFO's head, fill and take registers, which reach TX_EN through the MAC's logic,
so the TX FIFO clears its read side through three flops and not at once. With
one flop more than ``tx_stop``, it is cleared on the MAC's stopping edge or
later and restarts on the MAC's restarting edge or later, even when the two
copies resolve the asynchronous assertion on different edges. The MAC, once
stopped, asks the FIFO for nothing, and it finds the FIFO empty when it
restarts. Note that an asynchronous
clear of these flops gains nothing when the clock stops, since the ODDRX1F only
moves on an SCLK edge.

TXD is looked at only while TX_EN is high. A TXD flop that is cleared at once
can spoil the last bytes of a frame only in the few byte times before the error
byte that ends it, and between frames it is ignored, so a clear from a
synchronizer output is accepted there. The check does not show that the error
byte follows the clear, which the testbench's reset phases do.

``make tx-registers-test`` runs the check on a one-port design
(``tests/cases/tx_registers``). It passes as written and fails on copies of its
netlist with a LUT in front of TX_CTL, an asynchronous clear on a TX_CTL flop,
the same on a flop behind one, an unknown cell behind TX_CTL, a TXD pin without
its ODDRX1F, a TXD clear formed in logic, and with no netlist at all, each for its
own reason.
