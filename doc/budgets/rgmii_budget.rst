RGMII interface timing budget
=============================

Each of the eight ports runs RGMII at 125 MHz with data on both clock edges, at
LVCMOS25. The PHYs are strapped for internal delay in both directions, so RXD
and RX_CTL arrive centred between RXC edges, and the PHY itself delays TXC
behind the data we send edge-aligned.

On receive, RXC enters on a PCLK or GR_PCLK pin of its bank, passes a DCC onto a
global clock and clocks the five IDDRX1F cells of its own port. RXD and RX_CTL go
straight from the input buffer into those cells with no delay element. On
transmit, TXD, TX_CTL and TXC all leave ODDRX1F cells clocked by ``clk125``, TXC
with D0 = 1 and D1 = 0, so clock and data take the same kind of path from the
same clock edge.

``make rgmii-budget`` computes both budgets for every port from the routed
design of the committed seed (``scripts/rgmii_budget.py``), with the figures
below.

Figures
-------

Figures marked assumed are not reported by any tool we run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - PHY receive data valid before and after each RXC edge, at the PHY pins
     - 1.2 ns and 1.2 ns min
     - assumed (RGMII 2.0 with internal delay; the PHY part is not chosen)
   * - data-to-TXC skew the PHY accepts at its pins
     - +/-0.5 ns
     - assumed (RGMII 2.0)
   * - board skew between a clock and its data lines
     - 0.1 ns
     - assumed
   * - LVCMOS25 input buffer, pad to I/O cell
     - 0.857 to 0.940 ns
     - Trellis timing database, speed grade 7
   * - LVCMOS25 output buffer, I/O cell to pad
     - 1.841 to 1.844 ns
     - Trellis timing database
   * - IDDRX1F setup and hold at its data input
     - 0.353 ns and 0.215 ns
     - Trellis timing database
   * - ODDRX1F clock to output
     - 0.861 to 0.865 ns
     - Trellis timing database
   * - RXC buffer to DCC, DCC to I/O cell, data buffer to IDDRX1F
     - per port, see below
     - nextpnr, routed design
   * - global clock network from the DCC to the I/O cells
     - not known
     - nextpnr models it as zero; no tool we run gives it

Receive
-------

The PHY holds each nibble from 1.2 ns before to 1.2 ns after the RXC edge at its
pins, and the board takes 0.1 ns off each side. At the FPGA pins the capture
needs the data from ``setup`` before to ``hold`` after the RXC edge, where

* setup = data path (max) - clock path (min) + IDDRX1F setup,
* hold = clock path (max) - data path (min) + IDDRX1F hold,

with both paths measured from the pad. Both include the input buffer, so only
its spread between two pins counts (0.083 ns). The clock path is the routed
delay from the RXC buffer through the DCC to each IDDRX1F of the port, plus the
global network delay G, and the data path is the routed delay from each data
buffer to its IDDRX1F.

A longer clock path helps setup and costs hold, one for one. With no delay
element on the data, nothing in the I/O cell compensates the clock's trip
through the global network, so the hold margin below is also the largest G for
which the capture still works. The table gives every figure at G = 0 in ns, from
the routing of seed 1.

.. list-table::
   :header-rows: 1

   * - Port
     - RXC pin
     - Clock path, routed
     - Data path, routed
     - Setup needed
     - Hold needed
     - Setup margin
     - Hold margin (largest G)
   * - 0
     - H2 (PCLKT6_0)
     - 0.25
     - 0.05
     - 0.24
     - 0.50
     - 0.86
     - 0.60
   * - 1
     - H3 (PCLKT6_1)
     - 0.25
     - 0.05
     - 0.24
     - 0.50
     - 0.86
     - 0.60
   * - 2
     - N6 (PCLKT7_0)
     - 0.25
     - 0.05
     - 0.24
     - 0.50
     - 0.86
     - 0.60
   * - 3
     - K4 (PCLKT7_1)
     - 0.25
     - 0.05
     - 0.24
     - 0.50
     - 0.86
     - 0.60
   * - 4
     - H25 (PCLKT3_0)
     - 0.25
     - 0.05
     - 0.24
     - 0.50
     - 0.86
     - 0.60
   * - 5
     - H24 (PCLKT3_1)
     - 0.25
     - 0.05
     - 0.24
     - 0.50
     - 0.86
     - 0.60
   * - 6
     - K25 (GR_PCLK3_0)
     - 0.63
     - 0.05
     - -0.14
     - 0.87
     - 1.24
     - 0.22
   * - 7
     - K24 (GR_PCLK3_1)
     - 0.63
     - 0.05
     - -0.14
     - 0.87
     - 1.24
     - 0.22

The six ports whose RXC is on a PCLKT pin get the same figures because nextpnr
gives the dedicated path from a PCLKT pin to its DCC one fixed delay (0.25 ns)
and the path from a data buffer into its I/O cell another (0.05 ns). Ports 6 and
7 enter on GR_PCLK pins, whose route to a DCC goes through general routing
(0.63 ns), so they have 0.38 ns less hold margin than the others.

At nextpnr's figures every port has at least 0.86 ns of setup and 0.22 ns of hold
margin. The hold margin is not proven, though, because the global network delay
G is missing from it. The clock reaches the I/O cells through the DCC and the
primary clock tree, which takes a fraction of a nanosecond at least, and ports 6
and 7 fail as soon as G exceeds 0.22 ns, ports 0 to 5 as soon as it exceeds
0.60 ns. Setup only improves with G.

The usual remedy is a fixed input delay on RXD and RX_CTL that matches G. We
checked what the open tools do with one: nextpnr packs a DELAYG in front of the
IDDRX1F and writes its DEL_VALUE into the bitstream for DEL_MODE =
"USER_DEFINED", but silently drops the factory modes (a DELAYG with DEL_MODE =
"SCLK_CENTERED" came out with no delay), and it does not time the delay either.
``rgmii_rx`` therefore needs a DELAYG with a user value on each of the five
inputs, chosen from the vendor's tap delay and G. Until G is known from a board
measurement or a vendor figure, the receive budget is open and stays on the
known-issues list.

Transmit
--------

TXC and its five data pins leave identical ODDRX1F cells on the same ``clk125``
edge, and only the differences between their paths count: the spread of the
ODDRX1F and the output buffer, and the routed delay from the I/O cell to the pad.
The global network skew between the I/O cells of one port is not modelled by
nextpnr either, but unlike the receive insertion delay it is a skew between
neighbouring cells of one bank.

The PHY accepts the data within 0.5 ns of TXC at its pins, and the board uses
0.1 ns of that. TXC reaches its pad 2.80 to 2.81 ns after the ``clk125`` edge at
the I/O cell (0.861 to 0.865 ns in the ODDRX1F, 0.10 ns routed to the buffer,
1.841 to 1.844 ns in the buffer), and every data pin within 0.01 ns of it, so
each port keeps 0.39 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - TXC at the pad after the ``clk125`` edge
     - Data later than TXC
     - Data earlier than TXC
     - Margin against the PHY's window
   * - 0
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 1
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 2
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 3
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 4
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 5
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 6
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns
   * - 7
     - 2.80 to 2.81 ns
     - 0.01 ns
     - 0.01 ns
     - 0.39 ns

Host SPI pins
-------------

The SPI budget assumes 8 ns from the MISO register to its pad. The routed design
takes longer, because the host bus was placed left of centre and the SPI pins are
in bank 4 at the bottom.

.. list-table::
   :header-rows: 1

   * - Path
     - Routed
     - Pad buffer (LVCMOS33, database)
     - Total
   * - MISO register to pad
     - 7.68 ns
     - 2.43 ns
     - 10.11 ns
   * - MISO enable register to pad
     - 11.45 ns
     - 2.78 ns
     - 14.23 ns

With 10.11 ns in place of 8 ns, the host still has 80 - 40.0 - 10.11 - 2 x 1.0 -
5.0 = 22.9 ns of setup margin at 12.5 MHz, against the 26.0 ns that the SPI budget
gives. The enable follows CS_N, which leads the first bit that the host samples
by a whole command, so its 14.23 ns does not count. The SPI inputs go straight
from their pads to the first stage of ``host.spi.pin_sync`` in 4.67 ns (CS_N),
6.25 ns (MOSI) and 4.92 ns (SCK). Those paths start at pins with no clock, so they
shift the sampling instant by a fixed amount and need no bound.

Runs
----

``make rgmii-budget`` prints every figure above. The figures in this document come
from the routing of commit f376cec, seed 1, whose own clocks did not meet timing
(``core_clk`` 55.7 MHz). The I/O placement is fixed by the constraint file, so
the receive and transmit figures do not depend on that, and the routing of
commit b41bc33 gave the same receive and transmit figures. The check fails when a
port's pins are not where it expects them: with one RXD pin changed to LVCMOS33 in
a copy of the constraint file it stops with ``rgmii_rxd[9] is LVCMOS33``.
