Host SPI and watchdog timing budget
===================================

The host bus is a mode 0 SPI slave that runs entirely in ``core_clk`` (75 MHz,
13.3 ns). SCK, CS_N and MOSI each pass a two-flop synchronizer, and the slave
acts on an SCK rising edge in the core cycle after the synchronized SCK is first
seen high. SCK is therefore not a clock of the design and needs no constraint.
MISO is a fabric register driven onto the pin while CS_N is low.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SCK frequency, high and low time
     - 12.5 MHz max, 40 ns min each
     - interface description
   * - core clock period
     - 13.3 ns
     - clock plan
   * - MISO register to pin, LVCMOS33
     - 10.11 ns max
     - routed design of commit f376cec, seed 1 (sign-off run record)
   * - board trace, each way
     - 1 ns
     - assumed
   * - host MISO setup and hold at its SCK rising edge
     - 5 ns and 5 ns
     - assumed

Host to card
------------

The core samples SCK and MOSI at the same edge, so MOSI is taken at the first
core edge that sees SCK high. That edge lies within one core period after the SCK
rising edge, or one period before it if the first flop resolves a metastable
sample high. MOSI must therefore be stable from 13.3 ns before to 13.3 ns after
each SCK rising edge. A mode 0 host changes MOSI at the falling edges, 40 ns from
each rising edge, which leaves about 25 ns on each side after the board skew.
The same reasoning asks SCK to stay high and low for at least two core periods
(26.7 ns), so 40 ns leaves 13 ns.

CS_N must be low for at least 40 ns before the first SCK rising edge and high for
at least 40 ns between transactions. A frame only starts on a falling CS_N seen
in ``core_clk``, so a reset released while CS_N is low waits for the next frame.

Card to host
------------

MISO changes two to three core cycles after each SCK rising edge: up to one
period until the first flop samples SCK, one more for the second, and one for
the edge detector and the shift register. The interface allows two to four. At
12.5 MHz the host samples at the next rising edge 80 ns later.

.. list-table::
   :header-rows: 1

   * - At the host
     - Setup
     - Hold
   * - SCK period, or the earliest MISO change
     - 80.0 ns
     - 26.7 ns
   * - latest MISO change, three core cycles
     - -40.0 ns
     -
   * - pin and board
     - -11.1 ns
     -
   * - host requirement
     - -5.0 ns
     - -5.0 ns
   * - margin
     - 23.9 ns
     - 21.7 ns

The unit testbench runs SCK at 12.5 MHz with random stretches on a clock
unrelated to ``core_clk`` and checks every MISO change against the two to four
cycle window. None fell outside it.

A read presents its address after bit 24 and needs its word at bit 32, eight SCK
periods (640 ns, 48 core cycles) later. The register mux takes one cycle and a
counter snapshot read two, so the margin is large.

Watchdog
--------

The watchdog counts milliseconds on ``osc_clk`` from OSCG with DIV = 128, whose
nominal frequency is 310 MHz / 128 = 2.42 MHz, so one millisecond is 2422 ticks.
The OSCG frequency tolerance of the device applies directly to the watchdog
period, so a host must restart the watchdog well inside WATCHDOG_PERIOD. In the
testbench, with the millisecond scaled to 24 ticks, a period of 5 ms lapsed
51.2 us after the last restart, and a PLL loss dropped all four relays 1.24 us
(three ``osc_clk`` cycles) later, with ``core_clk`` stopped.

Routed figures
--------------

``host_bus`` has no I/O cells and was placed out of context at 100 MHz, a third
above ``core_clk`` (``make ooc-host_bus``). It takes 1,978 LUT4 and 274 carry
cells (2,744 logic cells in all), 2,310 flip-flops and 3 EBR, of which the
counter bank is about 1,250 logic cells and 3 EBR. That is above the 2,500 LUTs
that the requirements give the host bus, statistics and drop capture together,
and the drop capture is not built.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Achieved
   * - ``core_clk``
     - 100 MHz
     - 112.9 MHz
   * - ``osc_clk``
     - 100 MHz
     - 235.5 MHz
