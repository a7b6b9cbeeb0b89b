SRAM interface timing budget
============================

The flow table SRAM runs from ``clk125`` at 125 MHz (8 ns). Every address,
control and write-data pin leaves from an ODDRX1F with both data inputs equal,
which is the I/O-cell output register, and the SRAM clock leaves from an ODDRX1F
with D0 = 0 and D1 = 1. The forwarded clock is therefore ``clk125`` inverted and
takes the same path to the pad as the signals it clocks, so the SRAM samples each
address half a period after it changes, in the middle of its 8 ns window. Read
data is captured by the rising-edge register of an IDDRX1F. The DQ output enable
comes from a fabric register, because nextpnr-ecp5 does not pack a tristate
register into the I/O cell.

We count clk125 edges from the edge L at which a command appears at the pins. The
SRAM samples it at its clock edge k, 4 ns after L. The IDDRX1F samples the read
data at edge L + ``CAPTURE_LATENCY`` and the controller pushes it into the
response FIFO two edges later. With the vendor latency of ODDRX1F (two edges) the
pins change three edges after the controller pops the command.

Figures
-------

Figures marked assumed are not reported by any tool we run. The SRAM figures are
the project's assumed part. nextpnr times the fabric side of the I/O registers
only, so every pad-side delay of the ECP5 is assumed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM clock to output, tCO
     - 3.0 ns max
     - assumed
   * - SRAM output hold, tOH
     - 1.3 ns min
     - assumed
   * - SRAM setup tS and hold tH
     - 1.4 ns and 0.4 ns
     - assumed
   * - SRAM clock to low-Z tCLZ and to high-Z tCHZ
     - 1.3 ns min, 3.0 ns max
     - assumed
   * - board trace, each way
     - 0.7 ns
     - assumed
   * - pin-to-pin skew of the SRAM outputs, pads and board
     - 0.6 ns
     - assumed
   * - ``clk125`` duty-cycle error
     - 0.2 ns
     - assumed
   * - FPGA round trip d (output register to pad, plus pad to input register)
     - 1.8 to 7.1 ns required, 4.5 ns nominal
     - assumed, see below
   * - IDDRX1F setup and hold at the pad
     - 0.5 ns each
     - assumed
   * - fabric to ODDRX1F data input, setup
     - 0.10 ns
     - nextpnr, routed harness
   * - IDDRX1F to fabric, clock to output
     - 0.50 ns
     - nextpnr, routed harness
   * - output-enable register to the farthest DQ pad input
     - 5.95 ns
     - nextpnr, routed harness

Address, control and write data
-------------------------------

Clock and data leave through identical ODDRX1F paths, so their absolute clock to
output time cancels and only the skew between pins counts. Write data follows
the same rule two SRAM clocks later.

.. list-table::
   :header-rows: 1

   * - At the SRAM pins
     - Setup
     - Hold
   * - half period
     - 4.0 ns
     - 4.0 ns
   * - duty-cycle error
     - -0.2 ns
     - -0.2 ns
   * - skew
     - -0.6 ns
     - -0.6 ns
   * - SRAM requirement
     - -1.4 ns
     - -0.4 ns
   * - margin
     - 1.8 ns
     - 2.8 ns

Read data and CAPTURE_LATENCY
-----------------------------

The part drives the data of a read sampled at edge k from tCO after edge k + 1
until tOH after edge k + 2, in the same bus slot as write data sampled at edge
k + 2. Taking the output register time t_out and the pad to input register time
t_in together as d = t_out + t_in, the data is valid at the IDDRX1F from
L + d + 16.4 ns to L + d + 22.7 ns (4 ns to edge k, 0.7 ns out, 8 ns to edge
k + 1, 3.0 ns tCO, 0.7 ns back, and 16 ns plus 1.3 ns tOH for the end). A
capture at L + 24 ns (``CAPTURE_LATENCY`` = 3) then has

* setup margin 24 - 0.5 - (d + 16.4) = 7.1 - d,
* hold margin (d + 22.7) - 24 - 0.5 = d - 1.8.

Both are positive for d between 1.8 ns and 7.1 ns, and at the nominal 4.5 ns
each is about 2.6 ns. A round trip under 1.8 ns needs ``CAPTURE_LATENCY`` = 2 and
one over 7.1 ns needs 4. The unit testbench uses t_out = 4.0 ns and t_in = 0.5 ns
with the board figures above, and with d = 0 the same test fails, because the data
is gone before edge L + 24.

Note that the specification states read data valid tCO after edge k + 2. Taken
literally, reads and writes could not follow each other without an idle cycle,
which contradicts the no-bus-latency property it also states, so this budget and
the SRAM model follow the part's usual behaviour (data of edge k + 2 driven after
edge k + 1). Under the literal reading the same window moves 8 ns later and
``CAPTURE_LATENCY`` becomes 4.

Bus turnaround
--------------

Our write drive is enabled for a full ``clk125`` period around the SRAM edge
that takes the data, 4 ns either side, so after a write the drive is still on
when the SRAM would start a read issued in the next cycle (tCLZ after its edge
k + 1). The controller therefore leaves one idle cycle between a write and a
following read. The SRAM then starts driving about 5.3 + t_out - t_oe ns after
our drive is released, where t_oe is the output-enable path (5.95 ns routed, plus
the pad enable time).

A write after a read needs no gap. The SRAM releases the bus tCHZ after edge
k + 2 of the read, and our drive for the next command starts 1.0 + t_oe - t_out
ns after that at the SRAM pins, which is positive as long as the fabric enable
path is no more than 1 ns faster than the output register path. This is an
assumption of this budget. If it fails on the board, the same idle cycle can be
added for a write after a read.

The idle cycle costs one cycle per write that is followed by a read. The worst
pattern of four reads and one write per lookup takes six cycles per five
commands, 71.4 M cycles/s at 59.5 M commands/s, or 57 % of ``clk125``.

Routed figures
--------------

``sram_ctrl`` drives I/O primitives, which nextpnr-ecp5 cannot place out of
context, so it was placed on its own 97 SRAM pins of banks 0, 1 and 2 with a small
harness that feeds pseudo-random commands (``make sram-timing``). Both clocks were
constrained a third above their real frequency.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Achieved
   * - ``clk125``
     - 166 MHz
     - 177.7 MHz
   * - ``core_clk``
     - 100 MHz
     - 112.9 MHz

The controller alone synthesizes to 117 LUT4, 27 CCU2C, 26 distributed RAM
cells (the 16-deep command FIFO), 3 EBR (the 64-deep response FIFO) and 611
flip-flops including the 96 output and 72 input I/O registers.
