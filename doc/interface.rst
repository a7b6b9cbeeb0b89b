ACK-flood filter line card: interface
=====================================

This is what the card shows at its pins and registers. The rules behind each
behaviour are in the specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Standard
     - Clock
     - Function
   * - ``ref_clk``
     - in
     - 1
     - LVCMOS25
     - own, 25 MHz
     - PLL reference
   * - ``rgmii_rxc[p]``
     - in
     - 8
     - LVCMOS25
     - own, 125 MHz
     - receive clock of port p, centred on the data by the PHY
   * - ``rgmii_rx_ctl[p]``, ``rgmii_rxd[4p+3:4p]``
     - in
     - 8, 32
     - LVCMOS25
     - ``rgmii_rxc[p]``, both edges
     - receive data; RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_txc[p]``
     - out
     - 8
     - LVCMOS25
     - ``clk125``
     - transmit clock, edge-aligned with the data (the PHY adds the delay)
   * - ``rgmii_tx_ctl[p]``, ``rgmii_txd[4p+3:4p]``
     - out
     - 8, 32
     - LVCMOS25
     - ``clk125``, both edges
     - transmit data
   * - ``phy_reset_n``
     - out
     - 8
     - LVCMOS25
     - static
     - PHY resets from register PHY_RESET, asserted after power-up
   * - ``phy_int_n``
     - in
     - 2
     - LVCMOS25
     - async
     - PHY interrupts, [0] the outside PHYs, [1] the inside PHYs, active low;
       seen in STATUS and IRQ_STATUS
   * - ``led_n``
     - out
     - 8
     - LVCMOS25
     - static
     - register LED, active low
   * - ``mdc``, ``mdio``
     - out, inout
     - 2, 2
     - LVCMOS25
     - host-driven
     - MDIO buses of the outside (0) and inside (1) PHYs, bit-banged through
       register MDIO; MDIO is open drain
   * - ``sram_a``
     - out
     - 19
     - LVCMOS18
     - ``clk125``
     - SRAM address {bank, bucket, slot}
   * - ``sram_dq``
     - inout
     - 72
     - LVCMOS18
     - ``clk125``
     - SRAM data, one table entry
   * - ``sram_clk``
     - out
     - 1
     - LVCMOS18
     - ``clk125``
     - forwarded SRAM clock
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld``, ``sram_oe_n``
     - out
     - 4
     - LVCMOS18
     - ``clk125``
     - SRAM control
   * - ``sram_clk_fb``
     - in
     - 1
     - LVCMOS18
     - ``sram_clk``
     - board loop-back of the SRAM clock, for measurement only
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 3
     - LVCMOS33
     - host
     - SPI, mode 0
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33
     - host
     - SPI data out, high impedance while ``spi_cs_n`` is high; the driver
       follows ``spi_cs_n`` 1 to 3 core cycles (13 to 40 ns) late
   * - ``host_int_n``
     - out
     - 1
     - LVCMOS33
     - ``core_clk``
     - interrupt, low while any enabled IRQ_STATUS bit is set
   * - ``relay[i]``
     - out
     - 4
     - LVCMOS33
     - ``osc_clk``
     - relay drive of link i (ports i and i + 4), high = energized = inline,
       low = bypass
   * - ``card_reset_n``
     - in
     - 1
     - LVCMOS33
     - async
     - card reset; resets everything except the watchdog; it is sampled in
       ``core_clk``, so it must be held low for at least two ``core_clk``
       periods (27 ns) to be seen

Frames on the ports
-------------------

A good frame received on port p leaves port p XOR 4 unchanged, FCS included,
after a 7-byte preamble and the SFD, unless its verdict is drop. Frames leave each
port in the order they arrived on its pair. The gap between two frames is 12
bytes. When the first word of the second frame is in the TX FIFO as the first
ends, the second starts once 8 bytes have passed and four of its words, or all of
it, are in the FIFO, so its gap is 8 to 12 bytes. A frame
that must be ended after it has started to leave (its FCS failed or its receive
port was quarantined) is ended with TX_ER asserted in its last byte time, so the
next device discards it. A core reset, a transmit reset or a card reset ends a
frame that is leaving in the same way. The TX MAC sees the reset through a
two-flop synchronizer, and its line registers, which no reset clears, take the
error byte on the first clk125 edge after the synchronizer's output rises. That is
the third edge after the reset is asserted, or the fourth when the synchronizer's
first flop resolves late. When the PLL loses lock, clk125 may stop with it, so a
frame leaving then is not sure to get the error byte.

SPI transactions
----------------

SPI mode 0, most significant bit first, SCK up to 12.5 MHz with high and low
times of at least 40 ns, CS_N high for at least 100 ns between transactions. The
card samples MOSI on SCK rising edges and changes MISO 2 to 4 core cycles (27 to
54 ns) after each rising edge, so the host samples MISO on the next rising edge.
Register addresses are 16-bit word addresses, and every register is 32 bits.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Host sends
     - Card returns
   * - write
     - 0x02, address (16 bits), data (32 bits)
     - nothing
   * - read
     - 0x03, address (16 bits), 8 dummy bits
     - data (32 bits) in the following 32 SCK cycles

A transaction with another command byte, or one cut short by CS_N, has no
effect. A write takes effect in the core cycle after its last bit is sampled.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xACF10001
     -
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - [0] FILTER_EN: 0 passes every good frame unchecked; [1] LEARN_EN;
       [2] IRQ_EN
   * - 0x0002
     - STATUS
     - RO
     -
     - [0] PLL locked, [1] table ready, [2] flush busy (also while the table
       is not ready), [3] bypass (all relays
       down), [4] watchdog lapsed, [5] learning interval active, [7:6]
       ``phy_int_n`` pins after a two-stage synchronizer (0 = asserted)
   * - 0x0003
     - RESET
     - WO
     -
     - write 1 to pulse: [0] table, [1] core, [2] tx, [15:8] rx of port p
   * - 0x0004
     - POLICY
     - RW
     - 0x23
     - 1 = pass: [0] non-IPv4, [1] IPv4 non-TCP, [2] fragment, [3] malformed,
       [4] shed by overload, [5] table unavailable, [6] late (no verdict by the
       frame's verdict deadline). A frame that cannot start by its start
       deadline is dropped whatever [6].
   * - 0x0005
     - SERVER_WSCALE
     - RW
     - 7
     - [3:0] window scale the SYN proxy offers servers' clients, 15 = none
   * - 0x0006
     - EPOCH_PERIOD
     - RW
     - 10000
     - [15:0] aging epoch in ms; 0 stops the epoch and the scrubber. The latency
       budget and the rated rates assume 1000 or more, and below about 100 the
       scrubber takes grants that line-rate lookups need. At the rated rates one
       sweep of the scrubber fits in an epoch from 69 up. With a shorter period a
       slot two or more epochs behind is cleared when the sweep reaches it, if its
       2-bit age is then two or three behind the epoch
   * - 0x0007
     - FLUSH
     - WO
     -
     - write 1 to flush the table; ignored while STATUS shows flush busy
   * - 0x0008
     - WATCHDOG
     - WO
     -
     - any write restarts the watchdog period and loads WATCHDOG_PERIOD into it;
       the watchdog starts lapsed at power-on, so the relays stay in bypass
       until the first write
   * - 0x0009
     - WATCHDOG_PERIOD
     - RW
     - 1000
     - [15:0] period in ms, loaded at the next WATCHDOG write; 0 lapses at once,
       so the relays never rise
   * - 0x000A
     - RELAY
     - RW
     - 0
     - [3:0] inline request per link
   * - 0x000B
     - QUARANTINE
     - RO
     - 0xFF
     - [7:0] port quarantined, [15:8] link up, [23:16] receive clock present
   * - 0x000C
     - LEARN_PERIOD
     - RW
     - 0
     - [15:0] learning interval in ms after a return from bypass; 0 opens no
       interval
   * - 0x000D
     - MDIO
     - RW
     - 0
     - [0] MDC 0, [1] MDIO 0 out, [2] MDIO 0 drive, [3] MDIO 0 in (RO), [4] MDC 1,
       [5] MDIO 1 out, [6] MDIO 1 drive, [7] MDIO 1 in (RO)
   * - 0x000E
     - PHY_RESET
     - RW
     - 0xFF
     - [7:0] 1 holds PHY p in reset
   * - 0x000F
     - LED
     - RW
     - 0
     - [7:0] 1 lights LED p
   * - 0x0010 to 0x0017
     - HASH_SEED0 to 7
     - RW
     - 0
     - hash seed, word j holds seed bits 32j + 31 to 32j
   * - 0x0018 to 0x001F
     - SECRET0 to 7
     - RW
     - 0
     - shadow cookie secret
   * - 0x0020
     - SLOT
     - RW
     - 0
     - [15:0] shadow time slot
   * - 0x0021
     - COMMIT
     - WO
     -
     - write 1: previous pair takes the current pair, current takes the shadow.
       No cookie is valid before the first commit after a reset, and that commit
       leaves no previous pair
   * - 0x0022
     - SLOT_CURRENT
     - RO
     - 0
     - [15:0] current slot, [31:16] previous slot
   * - 0x0023
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] quarantine changed, [1] watchdog lapsed, [2] flush done, [3] capture
       record stored, [4] outside PHY interrupt, [5] inside PHY interrupt. Bit 1
       is set when the watchdog lapses, not by a lapse that is already there when
       a core reset or power-up ends
   * - 0x0024
     - IRQ_MASK
     - RW
     - 0x3F
     - [5:0] 1 lets the IRQ_STATUS bit of the same number drive ``host_int_n``
   * - 0x0025
     - CAPTURE_RATE
     - RW
     - 0
     - [2r+1:2r] sampling of drop reason r (0 to 9): 0 off, 1 every drop, 2 one
       in 16, 3 one in 256
   * - 0x0026
     - CAPTURE_PENDING
     - RO
     - 0
     - [7:0] port p holds at least one capture record
   * - 0x0027
     - CAPTURE_POP
     - WO
     -
     - [7:0] 1 releases the oldest record of port p
   * - 0x0028 to 0x002F
     - CAPTURE_HELD0 to 7
     - RO
     - 0
     - [4:0] records held for port p, 0 to 16
   * - 0x0030
     - SNAPSHOT
     - WO
     -
     - write 1 to copy every counter into its snapshot; the copy takes one
       141-cycle round (1.88 us), so counters are sampled up to 1.88 us apart
   * - 0x0038 + p
     - RX_DELAY0 to 7
     - RW
     - 37 (p = 0 to 5), 50 (p = 6, 7)
     - [6:0] input delay of port p's RXD and RX_CTL in DELAYF taps, 0 to 127.
       The cells step one tap every 8 core cycles (107 ns) towards a new count
   * - 0x0100 + 16p + n
     - port counters
     - RO
     - 0
     - snapshot of counter n (0 to 15) of port p (table below)
   * - 0x0200 + n
     - engine counters
     - RO
     - 0
     - snapshot of engine counter n (0 to 12, table below)
   * - 0x0400 + 32p + w
     - capture records
     - RO
     - 0
     - word w (0 to 17) of the oldest record of port p; 0 while the port holds
       none

Reading an unlisted address or a write-only register returns 0, and writing an
unlisted or read-only address has no effect.

The receive delay is there to centre each port's data eye on the board. A core
reset loads the reset count into the register and into the cells at once, and a
new count is reached within 127 steps (13.6 us). The budget gives the counts that
pass on its assumed figures (RGMII timing budget, section Receive).

A core reset (RESET[1]) and a card reset return every register to its reset
value. Until the host writes them again, every PHY is therefore held in reset
(PHY_RESET), every relay request is withdrawn, so the relays drop to bypass
(RELAY), and filtering is off (CONTROL). QUARANTINE and the watchdog are not
reset by a core reset. QUARANTINE reads 0xFF after power-up and after a card
reset, because every port starts quarantined. Neither a core reset nor a card
reset restarts or ends the watchdog: a lapse, the running count and the period it
loaded all survive, although WATCHDOG_PERIOD itself reads 1000 again and is loaded
at the next WATCHDOG write. Only power-on resets the watchdog.

.. list-table:: Port counters
   :header-rows: 1

   * - n
     - Counts
   * - 0
     - frames received
   * - 1
     - bytes received, FCS included, at most 2047 per frame
   * - 2
     - FCS errors
   * - 3
     - length errors (runt, oversize) and RX_ER
   * - 4
     - frames truncated by an RX FIFO overflow
   * - 5
     - frames passed
   * - 6
     - frames dropped by the lookup or the cookie check
   * - 7
     - frames dropped by a policy
   * - 8
     - lookups shed by overload
   * - 9
     - frames dropped for lack of hold-buffer space
   * - 10
     - frames of this port transmitted whole on the paired port (a frame ended
       with TX_ER is not counted)
   * - 11
     - frames of this port ended with TX_ER on the paired port, one count per
       frame whatever ended it (an abort word, an underrun or a transmit reset)
   * - 12
     - quarantine events
   * - 13
     - verdicts refused, for a stale port epoch or because their frame was
       already resolved late
   * - 14
     - drops selected for capture while the port's capture store was full
   * - 15
     - frames resolved late, with no verdict by their verdict deadline or not
       started by their start deadline

.. list-table:: Engine counters
   :header-rows: 1

   * - n
     - Counts
   * - 0
     - lookups, a re-lookup counted again
   * - 1
     - hits, including inserts and learning inserts that found their flow (an
       insert whose entry a pending check changed never looks its flow up and
       counts in 5)
   * - 2
     - misses, deferred ones and those that passed their pending check included
   * - 3
     - valid cookies
   * - 4
     - invalid cookies, those of deferred misses and of misses that passed their
       pending check included
   * - 5
     - new entries, learning inserts included
   * - 6
     - moves that placed their entry (the step that evicts after 31 moves counts
       in 7 only)
   * - 7
     - evictions, by a move out of moves or by an insert into a closed bucket pair
   * - 8
     - slots cleared by aging
   * - 9
     - flushes taken (a table reset is not counted)
   * - 10
     - learning inserts that made a new entry
   * - 11
     - lookups that missed after a tag matched
   * - 12
     - lookups discarded at S1 past their age limit, requests of the ports and
       re-lookups. At the rated rates it stays at 0, and a segment that follows a
       handshake ACK whose insert is held is not counted here unless it found both
       places of the re-lookup slot held

Counters are 32 bits and wrap. A core reset clears every counter. Every received
frame counts once in counter 0. A frame whose status is not good counts in each
of 2, 3 and 4 that names one of its errors and in none of 5, 6 and 7. A good
frame counts in exactly one of 5 (released with a pass verdict, by the lookup, a
policy or with filtering off), 6 (dropped by the lookup or the cookie check), 7
(dropped by a policy or late, shed lookups included, which count in 8 as well)
and 9 (no hold-buffer room).
A good frame discarded by a quarantine or a core reset while it is stored counts
in none of them. A segment whose total length overruns its frame is looked up
but dropped by the malformed policy, so it counts in 7. A frame resolved late
for want of a verdict counts in 15 and, by POLICY[6], in 5 or 7. A frame that
cannot start by its start deadline counts in 15 and 7. Counter 13 counts every verdict for
the port that is refused. Every lookup discarded at S1 (engine counter 12) leaves
its frame to be resolved late, so over a run without resets or quarantines engine
counter 12 never exceeds the sum of port counter 15 over the ports.

Drop capture
------------

The card keeps copies of dropped frames so the host can see what is being dropped
and why. Each port has its own store of 16 records in one block RAM of the host
bus. When the hold buffer drops a frame, the drop gets one of the reasons below.
A drop is selected for capture by the sampling that CAPTURE_RATE sets for its
reason, and a selected drop is copied when its port's store has a free slot at
that moment. Otherwise the drop is lost and counts in port counter 14. A slot
released by CAPTURE_POP counts as free for the lane from the fifth core cycle
after the pop takes effect, because the pop count crosses the die. Records are written at the rate drops happen and the host reads them
over SPI at about ten thousand a second, so the host is expected to sample a flood
at one in 16 or one in 256 and keep rare reasons at every drop.

.. list-table:: Drop reasons
   :header-rows: 1

   * - r
     - Drop
     - Counted in
   * - 0
     - the tag was found but the window check failed, and the segment was not a
       valid cookie either
     - 6
   * - 1
     - the flow missed the table and the cookie check failed
     - 6
   * - 2
     - non-IPv4 frame, by policy
     - 7
   * - 3
     - IPv4 frame that is not TCP, by policy
     - 7
   * - 4
     - IPv4 fragment, by policy
     - 7
   * - 5
     - malformed header or a total length that overruns the frame, by policy
     - 7
   * - 6
     - lookup shed by overload, by policy
     - 7 and 8
   * - 7
     - table unavailable, by policy: the table was down when the frame was parsed,
       or its verdict was lost to a port epoch change
     - 7
   * - 8
     - bad receive status: FCS error, runt, oversize, RX_ER or a frame truncated by
       an RX FIFO overflow
     - 2, 3 or 4
   * - 9
     - late: the frame's verdict had not come by its verdict deadline and
       POLICY[6] drops it, or the frame could not start to leave by its start
       deadline
     - 7 and 15

Frames refused for lack of hold-buffer room (counter 9) are never stored, so they
are not captured, and neither are frames discarded by a quarantine or a core reset
or a frame that is ended with TX_ER after it has started to leave.

Sampling is counted per port and per reason. Each port counts the drops of each
reason in an 8-bit counter that a core reset clears. A drop is selected when that
count, taken before the drop, is 0 modulo 1, 16 or 256 for the rates 1, 2 and 3.
The first drop of each reason after a core reset is therefore selected at every
rate but off. A change of CAPTURE_RATE applies from the next drop and does not
clear the counts.

A record is 18 words of 32 bits, read at 0x0400 + 32p + w.

.. list-table:: Capture record
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - time stamp: a free-running 32-bit count of ``core_clk`` cycles (13.3 ns),
       taken when the record's first word reaches the store, about 0.1 us after
       the drop was decided
   * - 1
     - [31:28] reason, [26:24] port, [21:16] bits 5 to 0 of the frame's status
       word (0 good, 1 FCS error, 2 runt, 3 oversize, 4 RX_ER, 5 truncated),
       [10:0] frame length in bytes as the status word gives it, FCS included;
       the other bits read 0
   * - 2 to 17
     - the frame from its first byte (the destination MAC address), four bytes a
       word, the earlier byte in the higher bits; the first 64 bytes or the whole
       frame if it is shorter are captured, and words past them hold no meaning

The host reads a record by reading its words and then releases it by writing the
port's bit to CAPTURE_POP, after which the next record of that port becomes the
oldest. IRQ_STATUS[3] is set whenever a record is stored.

Interrupts
----------

``host_int_n`` is driven low, one core cycle later, while CONTROL[2] is set and any
IRQ_STATUS bit is set whose IRQ_MASK bit is set. IRQ_STATUS bits 0 to 3 are set by
their event and stay set until the host writes 1 to them. Bits 4 and 5 are set in
every cycle in which the synchronized ``phy_int_n[0]`` or ``phy_int_n[1]`` is low,
so a clear takes effect only once the PHY has released its pin. The host reads the PHY's own
interrupt status over MDIO to clear the PHY.

Where requests meet
-------------------

Several requests can meet on one flow, one table location or one register. The
outcome in each case is fixed below, or the order is stated to be free, in which
case the reference model follows the order the hardware chose.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two segments of one flow, from both directions, in flight together
     - They pass S8 in one order, and the second sees the first's update. Which
       goes first is free when they reach S1 in the same cycle (round-robin
       arbitration decides); otherwise the earlier request goes first.
   * - two segments of one flow from the same port
     - S8 order equals arrival order for every segment that reaches S8. A
       segment discarded at S1 never reaches it, and a later one can.
   * - an insert and a lookup of the same flow
     - A lookup before the insert in S8 order misses and goes to the cookie
       check, where a valid cookie makes it a second insert that finds the entry
       and updates it. A lookup after the insert hits.
   * - a handshake ACK's pass and a later segment of its flow
     - The pass is given when the ACK's cookie check ends, and the flow's insert
       is pending from then until it reaches S8, holding the entry it will write.
       A later segment of the flow that reaches S8 before the insert misses. While
       S1 has not granted the insert, the segment is checked against that entry
       (against the newest, when the flow's first data segment has made a second
       insert) and passes or fails on it at once, and a pass updates the entry,
       which the insert then always writes. When every insert of the flow has been
       granted already, the segment gets no verdict yet and is looked up again
       behind them from the re-lookup slot, whatever its own cookie. A segment that
       reaches S8 after the insert finds the flow. This holds under either late
       policy and however long the insert is held. Only when both places of the
       slot are held is the segment deferred into the insert queue, unless its own
       cookie passes, and a re-lookup older than 124 cycles when it could be
       granted is discarded (engine counter 12) and its frame resolved late.
   * - a move and a lookup of the same flow
     - A lookup before the move in S8 order finds the entry in the stash, and one
       after it finds it in its other bucket. It never finds it in neither.
   * - a new flow whose four slots hold flows of its own bucket pair
     - Five flows cannot share two buckets of two slots. The insert evicts the
       stalest occupant at once (a tie goes to the first in circular order from
       slot ``tag[1:0]``), counts it in engine counter 7 and takes its slot, and
       the evicted flow's later segments miss. The insert takes no stash entry,
       but S1 holds it like any other insert while the stash has no room, because
       the pair is known to be closed only at S8. With a random HASH_SEED such a
       set is far too rare to matter. The reset value 0 is not random (it makes
       words s8 and s9 equal s0 and s1), so the host must write a random seed
       before it enables filtering.
   * - an aging clear and a hit on the same slot
     - In S8 order. A hit first refreshes the age, and the clear then keeps the
       slot. A clear first empties the slot, and the lookup misses and goes to
       the cookie check.
   * - a flush and an insert
     - An insert after the flush in S8 order survives it, and one before it is
       flushed. S8 order is the order of the S1 grants, so a handshake ACK that
       passed before the flush keeps its flow if its insert is granted after it.
   * - a flush and a lookup in flight
     - A lookup after the flush in S8 order misses, whatever it read before the
       flush.
   * - two flushes
     - A second flush written while the first clear runs is ignored.
   * - a secret commit and a cookie check in flight
     - The check uses the pair in force in the cycle it enters the verifier.
   * - a host read of a counter while it counts
     - The host reads the snapshot, which changes only at SNAPSHOT. An event
       during the snapshot round is counted in it or in the next, never in both
       and never in neither.
   * - a write to HASH_SEED while lookups run
     - Lookups hashed before and after the write can be in flight together, and
       every stored entry becomes unreachable. Change the seed only with
       filtering disabled, then flush.
   * - a write to SERVER_WSCALE while lookups run
     - Each window check uses the value at its own S8; stored entries are not
       rewritten.
   * - a watchdog write in the oscillator cycle the period ends
     - The order is free: the watchdog either lapses or restarts.
   * - a verdict for a port while that port resets or enters quarantine
     - The verdict carries the old port epoch and is discarded and counted.
   * - a verdict and its frame's deadline
     - A frame's age is the time stamp count minus its allocation time, modulo
       1024, and the allocation time is the count in the cycle its first word
       leaves the parser's input register. The hold buffer accepts a verdict in
       any cycle in which the frame's age is at most 192 (VERDICT_DEADLINE). In
       the first cycle in which the age is above it and no verdict has been
       accepted, the frame is resolved late by POLICY[6]. A verdict that arrives
       in that cycle or later is refused and counts in port counter 13.
   * - a frame and its start deadline
     - A frame starts to leave (its first word is read for the paired port) only
       in a cycle in which its age is at most 212 (START_DEADLINE) and the paired
       TX FIFO holds at most 12 words by the free count the lane sees, or at most
       4 words while the lane has sent a word in the last eight cycles. A frame
       that has not started when its age passes 212 is dropped as a late frame,
       once it is stored whole, whatever its verdict and POLICY[6]. A frame that
       has started is never dropped by this rule.
   * - a frame resolved late and its lookup still in the engine
     - The lookup goes on. A hit's digest update, a passing pending check's
       update and a valid cookie's insert stand, and a deferred lookup is still
       looked up again. A verdict that comes
       after its frame was resolved is refused (port counter 13).
   * - a lookup request at S1 and its age
     - S1 grants a request only in a cycle in which its age (the engine's count
       minus RQ_TIME) is at most 124 (LOOKUP_DISCARD_AGE). A request that has
       grown older while it waits is discarded instead, counts in engine
       counter 12, never reaches S8 and is never replayed in the model. When
       several ports hold such a request, one is discarded per cycle, the
       lowest port first. A re-lookup is held to the same limit at the head of
       the re-lookup slot or of the insert queue and is discarded and counted the
       same way, and no port is discarded in a cycle that discards a re-lookup.
   * - a request discarded at S1 and a grant in the same cycle
     - Both go ahead. A discard takes no grant and never delays one.
   * - a host read of a capture record and a capture write on the same port
     - They never touch the same slot, because the host reads only the oldest
       record, which is complete before it counts as held, and a capture writes
       only a free slot. Both go ahead in the same cycle.
   * - a CAPTURE_POP and a record stored on the same port in one cycle
     - Both take effect, and the held count is unchanged. The slot the pop
       frees is offered to the lane five cycles later, as for any pop.
   * - a write to CAPTURE_RATE while drops are released
     - Each drop uses the rate in force four core cycles before its hold buffer
       releases it.
   * - a core reset while records are held or written
     - Every record, held count and sampling count is cleared, and a record
       being written is discarded. A receive reset or a quarantine of the port
       leaves its held records in place.
   * - an IRQ_STATUS clear in the cycle its event sets the bit again
     - The event wins, and the bit stays set.
   * - two resets in one RESET write
     - Every bit written as 1 pulses its reset, and the pulses start and end
       together.
   * - a table reset during a flush clear
     - The reset ends the clear and clears both valid-map copies. STATUS shows
       flush busy and not table ready until that clear ends, and then neither.
       The end of the clear sets IRQ_STATUS[2], as it does after every table
       reset and after power-up. No flow inserted before the flush or the reset
       is found afterwards.
   * - a write to POLICY or to CONTROL.FILTER_EN while frames are in flight
     - A frame is filtered or not by the FILTER_EN value of the cycle its first
       word reaches the parser. A policy bit is taken in the cycle the parser
       decides the frame's class, except that the total-length rule takes the
       malformed bit at the end of the frame, a frame resolved late takes the
       late bit in the cycle its deadline passes, and a frame whose port epoch
       changed takes the table-unavailable bit when the hold buffer resolves it.
   * - a write to EPOCH_PERIOD during an epoch
     - It applies at once. The running epoch ends at the first millisecond tick
       at which its elapsed time reaches the new period.
   * - a write to CONTROL.LEARN_EN or LEARN_PERIOD during a learning interval
     - Clearing LEARN_EN ends the interval at once, and setting it later does not
       start one. A new LEARN_PERIOD applies from the next return from bypass.
       The interval is counted on a free-running millisecond tick, so it can end
       up to 1 ms short of LEARN_PERIOD.
   * - a host read of a register in the cycle it changes
     - A read samples the register 0 to 1 core cycles after the SCK rising edge
       that ends its dummy byte reaches the pin (a counter snapshot one cycle
       earlier, a capture record word two cycles earlier), and a later change is
       seen by the next read.
   * - a host read right after a SNAPSHOT write
     - It always sees the finished copy, because its address arrives at least
       2 us after the write and the round takes 1.8 us. Two SNAPSHOT writes
       cannot meet for the same reason.
   * - a write to RX_DELAY while frames arrive on the port
     - The delay moves one tap at a time, about 25 ps each, while frames keep
       arriving. How a cell behaves at the moment it steps is not documented, so
       a frame received during a change may fail its FCS and count as an FCS
       error. A change on an idle link loses nothing.
   * - a core reset or a card reset during an SPI transaction
     - The transaction is lost. The card waits for the next falling CS_N before
       it takes a command byte again.
