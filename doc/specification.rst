ACK-flood filter line card: specification
=========================================

The card sits inline on four gigabit links in a scrubbing center. Each link has
an outside port on the left edge of the LFE5U-85F-7BG554 and an inside port on
the right edge, and a frame received on one port of a link leaves on the other
port of the same link. Ports 0 to 3 are the outside ports, ports 4 to 7 the
inside ports, and port p is paired with port p XOR 4.

Every frame is stored in its port's hold buffer while the parser reads its
headers. Frames that need no check get their verdict at once. Every non-SYN IPv4
TCP segment becomes a lookup in the flow engine, which reads the flow's digest
from a 512K x 72 synchronous SRAM, checks the segment against it and writes the
advanced digest back. A segment that finds no entry that accepts it goes to the
SYN-cookie verifier, and a valid cookie inserts the flow. The verdict returns to
the hold buffer, which forwards or discards its frames strictly in arrival order.
The host configures the card and reads its counters over SPI, and a watchdog
drops the bypass relays when the host stops servicing it.

This document gives every number and rule that verification needs. What is seen
at the pins and registers is listed in the interface description, and the faults
found in the plan with the test or run that covers each are in the design review
table.

Rates and clocks
----------------

A minimum-size frame occupies 64 bytes plus 8 bytes of preamble and 12 bytes of
gap, 672 ns on a gigabit link, so one port carries 1.488 M frames/s and eight
ports 11.9 M segments/s. The flow engine runs on the 75 MHz core clock, which
leaves 75 / 11.9 = 6.3 core cycles per segment.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``ref_clk``
     - 25 MHz
     - board oscillator on ULC_GPLL0T_IN
     - PLL reference only
   * - ``rx_clk[p]``
     - 125 MHz, +/-100 ppm
     - RXC of port p
     - RGMII receive, RX MAC, RX FIFO write side
   * - ``clk125``
     - 125 MHz
     - EHXPLLL CLKOP, VCO 750 MHz / 6
     - TX MACs, TX FIFO read sides, SRAM controller
   * - ``core_clk``
     - 75 MHz
     - EHXPLLL CLKOS, VCO 750 MHz / 10
     - parsers, hold buffers, flow engine, host bus
   * - ``osc_clk``
     - 2.4 MHz nominal
     - OSCG, 310 MHz / 128
     - watchdog and relay drive

``clk125`` and ``core_clk`` share a VCO, but nextpnr does not time paths between
two clocks, so every transfer between them goes through a synchronizer. Data
crosses in gray-coded asynchronous FIFOs, and a few single bits, the Gray count
of TX frame ends and the resets cross through flop synchronizers. Every crossing
is listed in the clock and reset plan.

Frames
------

The RX MAC strips the preamble and SFD and checks the FCS and the length. It
takes a frame after one to seven preamble bytes and the SFD, and frames separated
by gaps of 8 bytes or more. A frame is kept from its destination address through
its FCS and is forwarded unchanged, so the transmit side never computes an FCS. A good frame is 64 to
1522 bytes long including the FCS, has a correct FCS and saw no RX_ER.

Inside the card a frame travels as 36-bit frame words. Bits 35:34 give the kind
(0 data, 1 last data word, 2 status word, 3 abort), bits 33:32 give the number of
valid bytes minus one on a last data word, and bits 31:0 carry four bytes with
the first byte on the wire in bits 7:0. Every frame is one or more data words,
exactly one last data word and exactly one status word.

.. list-table:: Status word
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - good
   * - 1
     - FCS error
   * - 2
     - runt, shorter than 64 bytes
   * - 3
     - oversize, longer than 1522 bytes (bytes after 1522 are not stored)
   * - 4
     - RX_ER seen
   * - 5
     - truncated by an RX FIFO overflow
   * - 26:16
     - frame length in bytes, saturating at 2047

On the transmit side a status word is not sent, and an abort word ends the frame
with TX_ER asserted in its last byte time.

Classification
~~~~~~~~~~~~~~

The parser classifies every frame by the first rule that applies:

1. Ethernet type other than 0x0800 (IPv6, ARP and VLAN-tagged frames
   included): non-IPv4 policy.
2. IPv4 with version not 4, IHL below 5, a wrong header checksum, a total length
   below IHL x 4, or a total length that does not fit in the frame (total length
   + 18 > frame length): malformed policy.
3. IPv4 with MF set or a non-zero fragment offset: fragment policy.
4. IPv4 protocol other than 6: non-TCP policy.
5. TCP with a data offset below 5, or IHL x 4 + offset x 4 above the total
   length: malformed policy.
6. TCP with SYN set: pass.
7. Any other TCP segment: lookup.

The TCP checksum is not checked, because it covers the whole payload and the
lookup is issued before the payload has arrived.

.. list-table:: Host policies (POLICY register, 1 = pass)
   :header-rows: 1

   * - Bit
     - Class
     - Default
   * - 0
     - non-IPv4
     - pass
   * - 1
     - IPv4 non-TCP
     - pass
   * - 2
     - fragment
     - drop
   * - 3
     - malformed
     - drop
   * - 4
     - lookup shed by overload
     - drop
   * - 5
     - lookup while the table is unavailable (table reset)
     - pass
   * - 6
     - lookup whose verdict has not come by the frame's deadline (late)
     - drop

With filtering disabled (CONTROL.FILTER_EN = 0) every good frame passes and
nothing is looked up. A frame whose status word is not good never passes: it is
dropped if it has not started to leave, and ended with an abort word if it has.

A lookup is issued as soon as the TCP header has been parsed, before the FCS is
known, because a long frame must cut through to meet the 4 us bound. A frame
whose FCS fails after its lookup is not released, but its digest update stands.
The update can only move the sender's fields forward to values the window check
accepted, so a corrupted frame widens the digest slightly and never narrows it.

Flow key, hash and table geometry
---------------------------------

The two endpoints of a segment are (source address, source port) and
(destination address, destination port). Side 0 of a flow is the endpoint with
the smaller 48-bit value {address, port}, side 1 the other, and the source is
side 0 when the two are equal. The 96-bit canonical key holds, from the top, the
address of side 0, the address of side 1, the port of side 0 and the port of side
1. The direction bit ``dir`` is 0 when the segment was sent by side 0.

The key is cut into 16-bit words k0 to k5 from the bottom, and k6 = k7 = 0 are
kept for VLAN identifiers. The 256-bit host seed (HASH_SEED0 to HASH_SEED7) gives
words s0 to s15 in the same order. With every sum taken mod 2^32::

   x   = sum over i = 0..3 of (k[2i] ^ s[2i])   * (k[2i+1] ^ s[2i+1])
   y   = sum over i = 0..3 of (k[2i] ^ s[8+2i]) * (k[2i+1] ^ s[9+2i])
   b0  = x[31:15] ^ x[16:0]                    bucket in bank 0, 17 bits
   tag = y[31:11] ^ y[20:0]                    21 bits
   f   = tag[16:0] ^ {tag[20:17], 13'b0}
   b1  = b0 ^ f                                bucket in bank 1

The hash takes eight 16 x 16 multipliers in three register stages. Each sum is
folded onto itself because the top bits of a sum of products are crowded towards
small values when part of the key is fixed. With every flow going to one server
address and port and clients drawn from one /20, the unfolded top bits of x gave
a chi-square of 182 per degree of freedom over the 2^17 buckets, and the folded
bucket gives 1.02, the value of a uniform hash (8M keys, a study program run
outside the repository). An SRAM
address is {bank, bucket, slot}, so each key has four candidate slots, taken in
this priority order: bank 0 slot 0, bank 0 slot 1, bank 1 slot 0, bank 1 slot 1.
Because b1 depends on b0 only through the tag, an entry at (bank h, bucket b)
with tag t finds its other bucket at (1 - h, b ^ f(t)) without its key.

Table entry
-----------

One SRAM word holds one flow, both directions.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 71:51
     - tag
   * - 50:49
     - age epoch
   * - 48
     - client side (0 when the client is side 0)
   * - 47:44
     - client window scale 0 to 14, or 15 when the flow does not scale windows
   * - 43:33
     - ``hi0``, highest sequence number side 0 has sent
   * - 32:22
     - ``edge0``, right edge of side 0's receive window
   * - 21:11
     - ``hi1``
   * - 10:0
     - ``edge1``

The four sequence fields are the top 11 bits of a 32-bit sequence number,
rounded up, so one step is a granule G = 2^21 bytes. With
``up(v) = ((v + G - 1) mod 2^32) >> 21`` and ``val(F) = F << 21``, every stored
field is an upper bound of the true value and less than one granule above it.
The tag takes every bit that the other fields leave, which is 21.

Window rules
------------

A segment is sent by side X (= ``dir``) to side Y. Its end is
``seq + len + FIN``, where len is the TCP payload length. ``d(a, b)`` is
``a - b`` mod 2^32 read as a signed 32-bit number.

The scales come from the entry and the SERVER_WSCALE register. If either the
entry's client scale or the register is 15, neither side scales, as TCP turns
window scaling off unless both ends offer it. Otherwise the client side scales by
min(client scale, 14) and the server side by min(SERVER_WSCALE, 14). The largest
window a side can advertise is MAXWIN = 65535 shifted left by its scale.

A segment passes when all four checks hold. C3 and C4 apply only when ACK is set.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Meaning
   * - C1
     - ``d(seq, val(edge_Y)) <= 0``
     - the segment starts no later than Y's right edge
   * - C2
     - ``d(end, val(hi_X) - 2G - MAXWIN(Y)) >= 0``
     - it ends no earlier than one window below what X has sent
   * - C3
     - ``d(ack, val(hi_Y)) <= 0``
     - it acknowledges nothing that Y has not sent
   * - C4
     - ``d(ack, val(hi_Y) - 2G - MAXWIN(X)) >= 0``
     - its acknowledgement is no older than one window

A passing segment updates only its sender's fields and the age::

   hi_X   = maxf(hi_X, up(end))
   edge_X = maxf(edge_X, up(ack + (win << scale(X))))     only when ACK is set
   age    = current epoch

where ``maxf(a, b)`` is b when ``(b - a) mod 2^11`` lies in 1..1023, and a
otherwise.

Why rounding never rejects a legitimate segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We assume the card sees every segment of the flow in both directions, as it does
inline, and that the flow was inserted from its handshake. Write ``hi*`` and
``edge*`` for the true values. Since every field is rounded up,
``val(F) - G < true value <= val(F)`` as long as each update moves a field by
less than 2^31 bytes, which holds because no window exceeds
MAXWIN <= 2^30 - 2^14.

* C1: a sender never starts a segment beyond the receiver's advertised right
  edge. The zero-window probe starts exactly at the edge, and C1 tests the start,
  not the end, so the probe passes. Then ``seq <= edge*_Y <= val(edge_Y)``.
* C2: X never has more than Y's window in flight, and a retransmission starts at
  or above X's oldest unacknowledged byte, so ``end >= hi*_X - MAXWIN(Y)``. A
  keep-alive (``seq`` one below the oldest unacknowledged byte, no payload) ends
  one byte lower, which the granule absorbs, because
  ``val(hi_X) - G <= hi*_X - 1``.
* C3: X acknowledges only bytes Y has sent, so ``ack <= hi*_Y <= val(hi_Y)``.
* C4: Y never has more than X's window in flight beyond X's acknowledgement, so
  ``ack >= hi*_Y - MAXWIN(X) > val(hi_Y) - G - MAXWIN(X)``. An ACK that arrives
  after Y has sent more than a full window beyond it is older than TCP itself
  accepts.

The lower bounds of C2 and C4 carry a second granule beyond what the argument
needs. A forged segment on a live 4-tuple that happens to pass can raise hi_X
only to the start bound of C1 plus its own length, that is up to
``edge_Y + 65536``. With one granule of slack, a legitimate retransmission at
the left edge of a full window would then fail C2, and the testbench saw this
with both sides at scale 14. The second granule (2 MB, far above any segment
length) keeps every legitimate segment passing after any single forged update.
Forged segments that pass alternately in both directions can still walk the
fields forward, so a flow with large windows whose own 4-tuple is forged for long
enough can lose segments. That attack is outside the random forged-ACK bar, and
its measured rate is given under forged ACKs on a live 4-tuple below.

Every difference the checks form is below 2^30 + 2^23 in magnitude for a
legitimate segment, so reading it as a signed 32-bit number is exact across
sequence wraparound. The 11-bit ``maxf`` is exact for moves of up to 1023
granules, 2^31 - 2^21 bytes, for the same reason. For example, a flow whose side
0 has sent up to 0xFFFF_F000 stores ``hi0 = up(0xFFFF_F000) = 0``; its next
segment, starting at 0xFFFF_F000 with 8192 bytes, ends at 0x0000_1000, rounds to
``up = 1``, and ``maxf(0, 1) = 1`` moves the field across the wrap.

New entries
~~~~~~~~~~~

A valid cookie means the sender X of the segment is the client. The new entry
holds the tag, the current epoch, client side X and the cookie's window scale,
and::

   hi_X   = up(end)
   edge_X = up(ack + (win << scale(X)))
   hi_Y   = up(ack)                   the server has sent up to its ISN + 1
   edge_Y = up(seq + MAXWIN(Y))        the server's window is not known yet

Each value is an upper bound of the true one, so the proof above holds from the
first segment on.

SYN cookies
-----------

The SYN-proxy card answers a client's SYN with a SYN-ACK whose initial sequence
number is a cookie. The client's ACK then carries ``ack = cookie + 1``, so the
verifier checks ``c = ack - 1``.

.. list-table:: Cookie
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - low two bits of the time slot it was issued in
   * - 29:28
     - MSS index into 536, 1220, 1440, 1460 (the largest not above the client's
       MSS, 0 below 536)
   * - 27:24
     - the client's window scale from its SYN, 15 when it sent none
   * - 23:0
     - MAC

The MAC covers the client's 4-tuple as the client sent its SYN, the full 16-bit
slot and the MSS and scale fields, as eight 16-bit message words m0 to m7: client
port, server port, client address low and high, server address low and high,
slot, and ``{10'b0, MSS index, scale}``. The 256-bit secret gives words c0 to c15
in register order. With every sum mod 2^32::

   a  = sum over i = 0..3 of (m[2i] ^ c[2i])   * (m[2i+1] ^ c[2i+1])
   b  = sum over i = 0..3 of (m[2i] ^ c[8+2i]) * (m[2i+1] ^ c[9+2i])
   u0 = a[15:0], u1 = a[31:16], u2 = b[15:0], u3 = b[31:16]
   e  = (u0 ^ c15)(u1 ^ c14) + (u2 ^ c13)(u3 ^ c12)
   f  = (u0 ^ c11)(u2 ^ c10) + (u1 ^ c9)(u3 ^ c8)
   g  = (u0 ^ c7)(u3 ^ c6)   + (u1 ^ c5)(u2 ^ c4)
   h  = (u1 ^ c3)(u0 ^ c2)   + (u3 ^ c1)(u2 ^ c0)
   MAC = (e ^ rotl(f, 8) ^ rotl(g, 16) ^ rotl(h, 24))[31:8]

The issuing function is ``cookie = {slot[1:0], MSS index, scale, MAC}`` under the
current secret and slot. It takes sixteen 16 x 16 multipliers, and the verifier
runs them as a twelve-stage pipeline that accepts one check per cycle. The
multipliers lie in rows far from the engine, so each stage holds at most one long
net and one short logic step, and every multiplier uses its own input and output
registers. A miss has its result twelve core cycles after S9, and
``make model-rtl-check`` compares every result against the model at that latency.

The host writes a new secret and slot into shadow registers and commits them
with one write to COMMIT, which moves the current pair to the previous pair and
the shadow pair to the current pair. A cookie whose slot bits equal the current
slot's low bits is checked under the current pair, otherwise one that equals the
previous slot's low bits is checked under the previous pair, and any other cookie
fails. Handshakes in flight across one commit therefore survive. A check uses the
pair in force in the cycle it enters the verifier, so a commit never splits one
check. After a core reset the current secret is zero and there is no previous
pair. That zero pair was never set by the host, so no cookie is valid until the
first commit, the first commit after a core reset leaves no previous pair, and the
second commit makes the first commit's pair the previous one.

Table operations
----------------

Every operation passes stage S8 of the flow engine in one total order, and the
rules below define what each does to the state that all earlier S8 operations
left. The reference model replays operations in that order, and the testbench
feeds it the order the hardware produced.

The state is the valid bit of each of the 512K slots, the SRAM words, and a stash
of four entries. A stash entry holds an entry that was displaced from its slot,
with its origin (bank and bucket) and a count of the moves it has made. Each
pending insert also holds the entry it will write, which only the pending checks
of misses change (Verdicts).

Lookup
~~~~~~

The candidates are the valid slots among the four whose tag matches, followed by
the valid stash entries whose tag matches and whose origin is (0, b0) or
(1, b1), in stash order. Each candidate is window-checked, and the first one that
passes is updated in place, in its slot or in the stash. If none passes, the
lookup misses and changes nothing, and the segment goes to the cookie verifier.
Tags can alias, so a segment can pass on another flow's entry. That costs only
the aliasing rate derived below, and it is why a failed tag match still goes to
the cookie check: a new flow whose tag collides with a live flow must still be
able to open.

Insert
~~~~~~

A segment with a valid cookie comes back through the pipeline as an insert. It
first acts as a lookup, because an earlier segment with the same cookie (the
client's first data segment often repeats the handshake ACK's acknowledgement)
may have inserted the flow already. If a candidate passes, it is updated and the
insert ends as a hit. An insert whose pending entry a pending check has changed
(Verdicts) skips this lookup and always writes its entry, so the update that
the check made is never dropped for an entry of the flow that is already held.

Otherwise the new entry, which is the insert's pending entry with the insert's
epoch as age, takes the first free slot in priority order. When all
four are taken, one occupant is displaced. The victim is the slot whose age is
furthest behind the current epoch, ``(epoch - age) mod 4``, and a tie goes to the
first tied slot in circular priority order starting at slot index ``tag[1:0]`` of
the new entry. The victim moves to the lowest free stash entry with its slot's
bank and bucket as origin and a move count of 0, the new entry takes its slot,
and a move for that stash entry is queued.

In two cases the victim is evicted and counted instead, and the new entry takes
its slot. The first is a closed pair, in which every occupant belongs to the new
entry's own pair of buckets, that is, its tag folds to the same ``f`` as the new
entry's tag. Five entries then share two buckets of two slots, so a chain of moves
could only pass them back and forth between the two buckets and would evict one of
them after its 31 moves. Evicting at once costs the same flow without tying up a
stash entry and a string of moves for the length of that chain. S1 cannot tell a
closed pair before S8, so it still holds such an insert while the stash has no room,
like any other (Admission). With a random HASH_SEED, five live flows share one pair
of buckets at the rated load about 3e-16 times on average (314,573 flows over 2^34
pairs), but a badly chosen seed makes such sets easy to build. With HASH_SEED4 equal
to HASH_SEED0, as in the reset value 0, s8 and s9 equal s0 and s1, and keys whose
port words give the same product ``(k0 ^ s0)(k1 ^ s1)`` share b0, b1 and the tag. The second case is a full
stash. S1 holds an insert back until a stash entry is sure to be free for it (see
Admission), so the card itself never meets it.

Move
~~~~

A move takes stash entry i to its other bucket. If the entry is no longer valid
(a flush emptied the stash), or was refilled after a flush that came after this
move was queued, the move does nothing. Otherwise the first free slot of the
target bucket takes it and the stash entry is freed. If both slots are taken and
the entry has made fewer than 31 moves, the target slot with the oldest age
is displaced, the victim takes stash entry i with the target as its origin and one
more move, the moving entry takes the slot, and another move is queued for entry
i. A tie in age goes to slot ``tag[0] ^ moves[0]`` of the moving entry, so that a
chain alternates between the two slots instead of bouncing between two entries.
After 31 moves the stalest of the moving entry and the two occupants is
evicted and counted, the moving entry being taken first on a tie, and the stash
entry is freed.

Aging
~~~~~

The 2-bit epoch advances every EPOCH_PERIOD milliseconds while the relays are
inline, whatever the engine is doing, and stops while they are in bypass, because
no traffic reaches the card then and every flow would otherwise age out. The epoch
is 0 after a table reset. Each operation takes a copy of the epoch at its merge and
uses it for every age it compares and writes, so one operation sees one epoch, and
every hit and insert writes that copy into the entry. The scrubber visits
every bucket once per epoch and clears the valid bit of every slot whose age is two
or more epochs behind, which needs no SRAM write. The sweep is paced by the
period but not aligned to the epoch step, so a flow last hit just before a step can
be cleared early in the epoch after next. An idle flow therefore lives between one
and three epoch periods, 10 to 30 s at the default period of 10 s.

Both statements hold only while a whole sweep fits in one epoch. A sweep is 2^18
scrubs, one per bucket of each bank, and every scrub takes a turn of the four-cycle
S7/S8 loop, so a sweep takes at least 14 ms on an idle engine. S1 grants a scrub
in a turn that nothing else takes, and ahead of the ports only once 64 scrubs are
owed. At the rated rates lookups (11.9 M/s), inserts (1.5 M/s) and moves (about
1.5 M/s) take 14.9 M of the loop's 18.75 M turns a second, and the 3.85 M/s left
over complete a sweep in 68 ms. The shortest EPOCH_PERIOD for which both
statements hold at the rated rates is therefore 69 ms. With a shorter period a
slot two or more epochs behind is cleared when the sweep reaches it, as long as its
2-bit age is two or three behind the epoch. A slot that the sweep reaches four or
more epochs after its last hit can look current and is then kept until a later pass.

Flush
~~~~~

A flush empties the table at its own place in S8 order. The valid map has two
copies and a generation bit selects the live one. The flush flips the bit, so
the other copy, which is all zero, goes live at once. It also empties the stash
and the forwarding buffer, and every operation still between S3 and S8 treats
the valid bits it read at S3 as zero, so nothing written before the flush can be
seen after it. The retired copy is then cleared in the background through its
own write port, 8192 bucket words per bank, 109 us at 75 MHz. A flush requested
while that clear runs is ignored and STATUS shows the flush as busy.

Learning interval
~~~~~~~~~~~~~~~~~

Flows opened while the card was in bypass were never inserted, so after a return
to inline all of their segments would miss. When CONTROL.LEARN_EN is set, the
card opens a learning interval of LEARN_PERIOD milliseconds after each return
from bypass. In it, a missed segment whose cookie fails still passes and inserts
an entry with client side X and client scale 14, the widest, so later segments
of the flow fit its window. Every forged ACK that misses passes during the
interval, so its forged-pass rate is one. Learning is off by default and the host
should keep the interval to a few round-trip times.

Flow engine pipeline
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - arbitration of the eight port queues (round robin), the insert queue, the
       move queue, flushes and the scrubber
   * - S2
     - hash, three register stages
   * - S3
     - valid-map read of both buckets in the live copy
   * - S4
     - up to four SRAM reads, one per cycle, skipping slots whose valid bit is 0
   * - S5
     - SRAM controller in ``clk125``, commands strictly in order
   * - S6
     - read data back into ``core_clk``, gathered per operation
   * - S7
     - merge of SRAM data, forwarding buffer, valid bits and stash
   * - S8
     - tag match, window check, new digest, every state change
   * - S9
     - verdict to the port, or the miss to the cookie verifier

Ordering
~~~~~~~~

The hard part of the engine is that several segments of one flow, from both
directions, can be between S3 and S8 at once, and each must see every update
made before it in S8 order. We solve this with three rules.

First, S7 and S8 form one serial loop of four cycles per operation: merge,
window check (two stages) and write-back, with the winner of the window checks
registered between them. The next operation merges after the previous one's
write-back, taking that change from the write-back registers, so no other bypass
is needed within the loop. The loop grew from the planned three cycles to four
because the merge, the eight window checks and the winner choice could not close
at 75 MHz in three. A multicycle path inside one clock needs backing, and here it
is the loop spacing itself, which an assertion in the flow engine checks on every
operation, together with an assertion that the window-check outputs hold still
from the decision to the write-back.

Second, every change S8 makes (an SRAM write, a valid bit set or cleared, a stash
change) is logged in a forwarding buffer with its S8 order number. Each operation
records the order number current at its S3 read, its S3 mark. At the merge, a
candidate slot takes the newest forwarding entry for its address whose order
number is at or after the operation's mark, data and valid bit together, and
otherwise the valid bit it read at S3 and the SRAM data. A slot skipped at S4
because its S3 valid bit was 0 is covered by the same rule: if anything was
written there after S3, the forwarding buffer has it.

Third, S8 puts its SRAM write into the single command queue in the same cycle as
its forwarding entry (one cycle after the write-back), ahead of any read S4
issues in that cycle. A read issued
after that write therefore returns the written data from the SRAM, and a read
issued before it is overridden by the forwarding entry, so SRAM order and
forwarding order always agree.

The forwarding buffer must hold every change since the S3 mark of the oldest
operation in flight. A credit limit of eight operations from the take to the merge
and at most one logged change per operation bound that to seven changes ahead of
any operation, plus one because the mark lags the order count by a cycle (the
valid-map write lands a cycle after the write-back), so the buffer has eight
entries. The operation whose merge frees a credit writes back two cycles after
the take that reuses it, before that operation's S3 read, so it is not among the
seven. An assertion checks that it never overflows. An operation also records the valid-map generation at S3, and if a
flush has flipped it since, its S3 valid bits count as zero.

Window checks
~~~~~~~~~~~~~

S8 window-checks all eight candidates of an operation at once, four slots and four
stash entries, each in its own check, and all eight see the same segment. Every
bound of C1 to C4 is a segment value less a stored field, plus a constant that
depends on one side's scale alone. C2, for example, holds when
``end + 2G + MAXWIN(Y) - val(hi_X)`` is not negative. Since ``val(hi_X)`` has no
bits below the granule, only the top 11 bits of ``end + 2G + MAXWIN(s)`` take part,
and those top bits are the top bits of ``end``, the top bits of ``2G + MAXWIN(s)``
and the carry out of the low 21 bits. The engine forms the top bits of ``end`` and
the carry for every scale s from 0 to 14 from the head operation before its merge,
so 11 bits and 15 carries travel to the eight checks instead of 15 values of 11
bits. The C4 bound and ``up(ack + (win << s))`` for the new edge are formed the same
way, the latter from the top bits of ``win << s``. C1 and C3 compare the top 11 bits
of ``seq`` and ``ack`` directly, with a flag for whether their low 21 bits are zero
to settle equal top bits.

Each check loads its entry's two scales at the merge, taken from the entry it will
see a cycle later: the merged candidate, the entry that the previous operation
writes back in that cycle, or the stash after that write-back. Its first stage then
adds its scales' constants and carries to the top bits, 11-bit sums, and its second
stage compares 11-bit values, so the checks hold no 32-bit adder. The entry that a valid cookie inserts is built at its
cookie result and waits with the pending insert (Verdicts). An assertion
compares every check's loaded scales with those of its entry at the first stage.

Admission
~~~~~~~~~

S1 admits a port's request only when it can reserve a place in the insert queue
for it. The reservation is returned when the operation ends as a hit or its
cookie fails, and becomes the insert otherwise. The cookie verifier is a
fixed-latency pipeline that never stalls, so a miss always has somewhere to go,
and the loop from a miss through the verifier back to S1 cannot fill up. A miss
waits for its result in a queue of four. Misses leave S9 at most once per
four-cycle loop, so a twelve-cycle verifier leaves at most three of them waiting
when the next one arrives, and an assertion in the engine checks that the queue
never overflows.

S1 grants only while fewer than eight operations are between their take and
their merge, or in the cycle of a merge. The loop copies everything an operation
needs into its own registers at the merge, so the operation's id is free from
then on. Above the engine's rate every credit is in use, and a merge's freed
credit is taken in the next cycle, so an operation meets its turn at the loop 31
cycles after its take (eight turns of four cycles, less the cycle from the merge
to the take). Its data must be in by then. S4 issues its first read 8 cycles after
the take, the answer comes 20 cycles later through both crossings (measured in
the testbench), each further slot adds a cycle, and the last answer is counted a
cycle later and merged a cycle after that. An operation that reads one or two
slots is ready at 30 or 31 cycles and meets its turn, and one that reads three or
four slots leaves the loop idle for one or two cycles.

A ready re-lookup slot (Verdicts) takes the next grant ahead of the ports. Each
miss in the slot costs a port one grant, and misses leave S9 at most once per
loop, so the ports keep at least one grant in two. The head of the insert queue
and the moves share a turn of at least one grant in four while they wait, and a
ready head takes it ahead of any move, because a deferred lookup can wait in the
insert queue (see Verdicts). An
insert at the head is ready only while the stash entries in use and the inserts
granted and not yet written back are fewer than four. Only an insert fills a free
stash entry, so every insert finds one at its S8, and an assertion in the engine
checks the count. A held insert waits for a move to free an entry, and everything
behind it in the queue waits too. A re-lookup at the head needs no stash entry and
is ready while it is young enough for its verdict (Frame deadline, under Latency).

S1 grants a port's request only while it is young enough for its verdict to
arrive in time, and discards it otherwise (Frame deadline, under Latency). When
requests arrive faster than the engine takes them in a burst, a port's four-entry
request queue fills and the parser gives further lookups the shed policy,
counted, and never stalls the port.

Ordering models
~~~~~~~~~~~~~~~

Two Murphi models check these rules (``make model``, rumur, outside CI). The
message model covers the flow engine and the SRAM controller across the clock
crossing, with credits, both FIFOs and a table reset starting on either side. The
pipeline model covers S3 to S9 cycle by cycle with the forwarding buffer, the
valid map and its generation, the stash, inserts, moves, scrubs and flushes, at
two buckets of two slots and three operations in flight. Both pass with the rules
above, and each deliberate fault of the design review (DR-1, DR-2, DR-7, a flush
that keeps the stash) gives its counterexample (ordering model run record), as
does an insert admitted without a free stash entry. The pipeline model has no
tags, so an insert into four taken slots may either displace its victim into the
stash or evict it at once as at a closed pair. The models taught us four things
that the rules now state:

* A flush counts as busy from the moment it is admitted at S1, not from its S8,
  because two flushes in flight would flip the generation back to the copy that
  is still being cleared.
* A response discarded as stale returns no credit. After a reset of one side alone,
  old responses can still sit in the response FIFO while the credits are restored,
  so the FIFO (64 entries) is deeper than the 32 reads that can be outstanding.
* With the group reset, the S6 epoch compare can never fire, because both FIFOs are
  empty once both sides have been in reset. It stays as protection against a reset
  that reaches one side alone, and its discard path is expected to show as
  uncovered.
* The write order has one cycle of margin: an S8 write that enters the queue one
  cycle late still passes, because the S3 mark precedes the operation's S4. Two
  cycles late fails.

The pipeline model was cut to one tracked flow with filler entries, one scrub, one
flush and two foreign inserts per path, a one-entry stash and one move per entry,
to stay under five minutes. Neither model covers tag aliasing, window failures,
ages, the S7/S8 loop length, FIFO pointer synchronization, epoch wrap, the
pending check or the deferral of a miss behind a pending insert, and the pipeline
model has no table
reset. These are left to the flow engine unit testbench and the top-level
testbench.

One case the rules allow is a flow held twice. If a flow's own entry fails the
window check (its digest fell behind, for example after a long idle period) and a
retransmitted handshake ACK carries a valid cookie, the insert adds a second entry
for the same flow. Lookups then pass on whichever entry accepts, and the stale one
ages out. The same happens when a pending check passes on the entry of an insert
whose flow another insert writes first, for example the first data segment's insert
behind the handshake ACK's (Verdicts). Each entry then holds the updates made on it,
and a later segment passes on the first that accepts it in candidate order. This
needs inserts held at S1 while the server answers, so it costs a slot only during
bursts of handshakes into full bucket pairs.

Verdicts
~~~~~~~~

A hit gives a pass verdict at S9. A miss goes to the cookie verifier, and when
the check ends a valid cookie, or any miss during a learning interval, passes at
once and queues an insert. An invalid cookie is dropped at that point, unless the
miss passed its pending check or was deferred, as described below. At most one
verdict leaves the engine per cycle on a bus that every hold buffer watches. A
cookie result takes the bus first, a small queue holds hit verdicts meanwhile, and
a pass from a pending check waits behind both in a register of its own. The
verdict path has no back-pressure.

An insert is pending from the second cycle after its cookie result until its
write-back at S8, however long S1 holds it for a stash entry (Admission). At most
20 are pending, 16 in the insert queue and four granted, and each has a place in a
ring of 20 in the order they join. The engine keeps the bucket b0 and the tag of
each, and the entry it will write, which is built at the cookie result from the
segment (New entries) with the server scale of that cycle. The entry is written
three cycles after the cookie result, and a check's write that meets it waits a
cycle. The entries are held twice in distributed RAM, one copy beside the pending
check below and one beside the loop, where the insert reads it. The insert writes
its pending entry with its own epoch copy as the age. It drops the entry and
becomes an update when it finds its flow already held, unless a pending check has
changed the entry (Insert).

A lookup that misses at S8 while an insert with the same b0 and tag is pending
came too early to see that flow. The miss is compared with the pending inserts in
the cycle after its write-back, and one of three things follows.

* When a matching insert has not been granted by S1 yet, the miss is
  window-checked against the entry of the newest such insert, as the loop checks a
  slot. We call this the pending check. The newest entry was built from the
  flow's latest segment with a valid cookie. A client's first data segment carries
  the handshake ACK's acknowledgement, and when both wait at S1 together the data
  segment can reach S8 before the ACK's cookie result, so both become inserts. The
  server's answer may then acknowledge that data, which only the newer entry
  covers.

  The check reads the entry's scales two cycles after the compare, forms the
  bounds for them in the next cycle, reads the entry's fields two cycles after the
  scales and writes the entry back two cycles after that. Misses leave S8 at least
  four cycles apart, so the checks run one at a time in S8 order and each reads
  the fields that the one before it wrote. A pass updates the entry, with the
  lookup's epoch copy as the age, returns the lookup's insert-queue reservation
  and puts a pass verdict into the engine's verdict register nine cycles after the
  miss's write-back, or a few cycles later while hits and cookie results hold the
  bus. Its cookie result is then ignored. A fail leaves an ordinary miss, decided
  by its cookie result and never deferred. The insert is granted no earlier than
  the miss's S9 and merges at least eight cycles after its grant, so it reads its
  entry after every check of it has been written back. An assertion in the engine
  checks this on every pending check.
* When every matching insert has already been granted at S1, the miss has nothing
  left to wait for. It goes round at once from the re-lookup slot without waiting
  for its cookie result, which is ignored. The slot holds two such misses in
  order, and a ready slot takes the next grant of S1 ahead of the ports
  (Admission). A miss finds room when the slot holds fewer than two misses, or
  when the older of two is taken at S1 in the cycle of the new miss's S9.
* Otherwise every matching insert has been granted and both places of the slot
  are held. Unless its own cookie passes or a learning interval is open, the miss
  then gets no verdict and is deferred. It goes back into the insert queue as a
  re-lookup, and keeps its insert-queue reservation. A re-lookup is an ordinary
  lookup in every other respect. It reaches S8 after the inserts, gives its
  verdict at S9 if it hits, and if it misses it goes to the cookie check again and
  is not deferred a second time.

For example, a server that answers a handshake ACK at once sends a segment that
can reach S8 while the ACK's insert still waits for a stash entry. That segment
misses, passes its pending check on the new flow's entry, and leaves as quickly as
a hit, however long the insert is held. Its update is in the entry when the insert
writes it, so the client's next segment finds the flow as the answer left it.

So a segment sent after a handshake ACK has left the card finds the flow, passes
on a pending entry or goes round behind the granted inserts, under either late
policy. An insert that writes back after the miss comes at least four cycles later
and is still pending at the compare. An insert that became pending after the miss
can be checked against it, or send it round, although the miss did not need it,
which costs nothing or one grant. Each pending entry holds the updates of the
checks made on it, and a flow with two inserts pending can gather updates in both
entries and is then held twice (Insert). Tags can alias, so a segment of another
flow with the same b0 and tag is also checked or sent round, at the aliasing rate
derived below. A forged ACK on the 4-tuple of a flow being inserted fails its
pending check unless it falls inside the new entry's window, like a forgery of any
live 4-tuple (Forged ACKs on a live 4-tuple).

A re-lookup, from the slot or from the insert queue, is granted under the same
age limit as a port's request (Frame deadline, under Latency), so its verdict,
like a hit's or a drop's, leaves the engine within VERDICT_LATENCY of its
decision. A re-lookup that is older than LOOKUP_DISCARD_AGE when it could be
granted is discarded, counted in engine counter 12, and its frame is resolved
late. A miss in the slot waits only for S1's next grant, but a deferred segment
waits in the insert queue behind inserts that S1 may hold for a stash entry much
longer than the 100 cycles or so left of its age, and is then lost this way. Only
the third case above leads there. It needs a third such miss while S1 has given
the slot no grant since the first was loaded, which a flush, an urgent scrub or
a lack of credits can cause. Both testbenches report every miss deferred this way.

Above the rated rates, for example under a flood of valid handshakes on every
port, lookups wait at S1 and are discarded, and most handshake ACKs are resolved
late. An ACK whose lookup was discarded has no insert, so under the late-pass
policy its flow's later segments miss.

A hold buffer resolves a frame whose verdict has not come by its deadline with
the late policy, and refuses a verdict that comes after that (Frame deadline,
under Latency). While the table is not ready a lane
empties its request queue, gives every waiting lookup the table-unavailable
policy, and advances its port epoch when the table goes down, so that no verdict
from before a table reset can meet a frame that arrived after it.

SRAM
----

The SRAM is assumed to be a pipelined no-bus-latency part, 512K x 72 at 1.8 V,
with byte writes, clock enable, sleep and mode strapped on the board. It samples
address and control at a rising clock edge k, drives read data tCO after edge
k + 1 for capture at edge k + 2, and takes write data at edge k + 2, so a read
and a write occupy the data bus in the same slot. Its timing figures are
assumptions and the SRAM timing budget marks them so. Address, control and write
data leave from I/O-cell registers, the SRAM clock is forwarded from an output DDR
cell on the same path, and read data is captured in I/O-cell registers a fixed
number of ``clk125`` cycles after its command, chosen in that budget.

Each data pad's drive enable is the tristate register of its own I/O cell, beside
the pad's output and capture registers, so all three share ``clk125`` and the
controller's reset, and a reset releases every pad. The controller leaves one idle
cycle wherever the bus changes direction, after a write before a read
(``WRITE_TO_READ_IDLE``) and after a read before a write (``READ_TO_WRITE_IDLE``).
Without the first, our write drive would still be on when the SRAM starts the next
read's drive, and without the second, our drive can come on before the SRAM has
let go of the bus.

The 72 tristate registers are fed from one source flop through three region flops
and nine byte-lane flops, with no logic in front of any of them, so each flop can
sit near the pads it serves and every enable net has a whole cycle. The tree adds
three cycles, and the source takes its tap from the write pipeline three cycles
early to make up for them.

A reset stops the commands at the command FIFO at once, but a command already
issued still reaches the SRAM, because the address and control registers have no
reset. The issue stage, the enable tree and the data pads therefore run on until
every issued write has had its data driven, and are then reset on a ``clk125``
edge. The controller reports its queue empty only after that, so a table reset is
never released with a write on its way to the pins.

Access budget
~~~~~~~~~~~~~

S4 and S8 share one command port into the SRAM controller, at most one command per
core cycle, 75 M/s. The SRAM executes one command per ``clk125`` cycle, 125 M/s,
less the idle cycles at the bus turnarounds. A write costs at most two of them,
one after the read before it and one before the read after it, so a load of C
commands/s with W writes/s takes at most C + 2W ``clk125`` cycles/s. For example,
four reads and a write per segment take seven cycles in the worst order
(R R R R, idle, W, idle).

.. list-table::
   :header-rows: 1

   * - Load
     - Operations
     - Commands
     - Core port
     - SRAM cycles
     - SRAM
   * - every segment a legitimate lookup, 4 reads and 1 write
     - 11.9 M/s
     - 59.5 M/s
     - 79 %
     - 83.3 M/s
     - 67 %
   * - the same, plus 1.5 M new flows/s (an insert and a move each)
     - 14.9 M/s
     - 71.5 M/s
     - 95 %
     - 101.3 M/s
     - 81 %
   * - 90 % forged ACKs on a table at 90 % load (3.6 reads, no write)
     - 11.9 M/s
     - 44.5 M/s
     - 59 %
     - 44.5 M/s
     - 36 %
   * - the engine's peak, a command every core cycle and a write every loop
     - 18.75 M/s
     - 75 M/s
     - 100 %
     - 112.5 M/s
     - 90 %

The engine writes at most once per operation, and an operation takes four core
cycles in the S7/S8 loop, so writes never exceed 18.75 M/s. Even at that peak
the SRAM needs 90 % of its cycles, and in any four core cycles (6.7 ``clk125``
cycles) the port delivers at most four commands with one write, which is six
cycles of work. The command FIFO therefore cannot fill over time, and the
core-side port stays the binding limit. At full line rate the idle cycles cost
23.8 M cycles/s, 19 % of the SRAM's cycles, and 41.7 M cycles/s stay spare. The
SRAM alone could serve 125 / 7 = 17.9 M segments/s of four reads and a write,
1.5 times the 11.9 M/s of eight ports at line rate.

The S7/S8 loop takes four cycles per operation, 18.75 M operations/s, and S4 at
most four cycles, so the engine handles the full segment rate of 11.9 M/s with a
little over a third to spare. S1 decides at most every other cycle, from
registered requests, which is faster than the loop.

Rated rates
~~~~~~~~~~~

The rated load of the table is 60 % of its 524,288 slots, 314,573 flows, reached
at the rated new-flow rate of 1.5 M flows/s with every port at line rate. The
testbench's rated-load run (``make tb-full-loaded``) fills the table through the
card's own handshakes at that rate under the line-rate mix of the full-length
run to 59.6 % of the slots (312,625 flows), then runs 10 ms of that mix on it. On the RTL of
commit 6517ccf no flow was evicted, every verdict matched the model and no
legitimate segment was dropped. The worst verdict left the engine at age 153,
and 35 misses of the fill met a pending insert of their flow and passed on their
re-lookups (release run record).

A flow is lost when it is evicted, which engine counter 7 counts. Its next
segment misses, its acknowledgement is no cookie, and it is dropped, so every
eviction costs a live connection. Since an insert waits for a free stash entry
(see Admission), a flow is only evicted when a displaced entry has made its 31
moves without finding a free slot, or when an insert meets a closed pair (Insert). The model's fill, which runs every queued move
at once, gave these rates per insert in each 5 % step (load study run record, 31
moves, commit 0dd7c7e):

.. list-table::
   :header-rows: 1

   * - Load
     - Evictions per insert
   * - 70 % and below
     - 0
   * - 75 %
     - 1.2e-4
   * - 80 %
     - 5.5e-3
   * - 85 %
     - 0.071
   * - 90 %
     - 0.35

The same table under the card's own scheduling, with S1, the pipeline and the
stash, and handshakes at 1.5 M/s at line rate (stash study in the load study run
record), lost no flow in 200 fills to 60 %, about 10.5 million inserts between 50
and 60 %. With a ready insert first in the shared turn, 40 fills to 60 % held 559
inserts in the 55 to 60 % step, for at most 216 cycles, and granted 78 inserts
more than 153 cycles after their lookup was queued, which the study takes as the
limit for their verdict, so those handshake ACKs would be resolved late, and 3
lookups waited past their S1 budget (longest 96 cycles against 92). A stash of
eight entries holds none of these, but it did not route (place and route run
record). Giving an insert's reservation back at S3 once its valid bits show a slot
that no operation ahead of it can fill cut the late grants by only a quarter,
because what holds the rest is entries really in use, so the card keeps the
reservation to the write-back (load study run record). The release's rules, in
which moves shared their turn with inserts and an insert evicted when the stash
was full, lost about one flow in two such fills. Above 60 % the card's rate has
not been measured. Buckets of two slots with two choices cannot hold 90 % with a
bounded number of moves, because cuckoo insertion with this geometry fails near
89.7 % even with unbounded moves.

The card has no occupancy register, but since the last flush or table reset the
number of flows held is new entries (engine counter 5) minus evictions (7) minus
slots cleared by aging (8), so the host can see the load approach the rated one. The
random forged-ACK rate below grows with the load only through its tag term, and at
90 % it is still below 3.0e-8 + 4 x 0.9 x 2^-21 / 8 = 2.45e-7.

A new flow costs an insert (up to four reads and a write) and, on a full bucket
pair, about one move (two reads and a write), so about eight commands, and with
its two writes up to twelve SRAM cycles. With every port at line rate and every
segment a legitimate lookup, 15.5 M commands/s are left over on the core port and
41.7 M cycles/s on the SRAM, so the core port limits new flows. The rated new-flow
rate is 1.5 M flows/s at full line rate, and more when part of the traffic is
forged, because misses write nothing. Beyond it, lookups that have waited too
long are discarded at S1 and their frames are resolved by the late policy, counted
per port.
The testbench's connection flood (valid cookies at line rate on the four outside
ports, 3 ms, with legitimate traffic on the inside ports) inserted all 17,856 flows
it offered, about 6 M/s, and shed no lookup, because the flooded ports' own
lookups are misses that write nothing.

A random forged ACK (random 4-tuple, sequence and acknowledgement) passes in two
ways. It can match a tag in one of its four candidates, with probability
``4 x 0.6 x 2^-21 = 1.1e-6`` at rated load, and then pass the window check. The
window check accepts a range of ``MAXWIN(Y) + G`` plus the open window for the
sequence number and ``MAXWIN(X) + G`` for the acknowledgement, out of 2^32 each.
For scale 7 (8 MB windows) that is about 4.4e-3 times 2.4e-3, and for the worst
case of scale 14 on both sides at most 1/8. Otherwise it misses and needs a
cookie whose slot bits match the current or the previous slot (at most 1/2) and
whose 24-bit MAC matches, 3.0e-8. The total is below 3.0e-8 + 1.1e-6 / 8 =
1.7e-7 even at scale 14, and about 3.0e-8 for typical flows, against the
requirement of at most 1e-6. The model's run of 10^9 random forged ACKs against a
table at rated load measured 3.5e-8, 35 passes, all by cookie (forged-ACK run
record, 31 moves, three threads).

A new flow's handshake ACK meets a live flow with the same tag in one of its
candidates with the same probability, 1.1e-6 at rated load (1.7e-6 at 90 %), which
is one connection in every 870,000. That hit fails the window check, goes on to the cookie check and inserts
the flow anyway, so it costs a slot and no connection.

Forged ACKs on a live 4-tuple
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forged ACK that reuses the 4-tuple of a live flow is outside the forged-ACK bar,
which is about random 4-tuples, and its key cannot tell it from a legitimate
segment. With random sequence and acknowledgement numbers it passes when both fall
inside the spans of C1 to C4, which for a flow whose two sides scale by 14 and keep
full windows is about one time in eight. It then moves its sender's fields
forward. The second granule of C2 and C4 keeps any single such update harmless,
but passes in both directions build on each other, and the digest walks ahead of
the real connection until a legitimate segment fails C2 or C4. That segment
misses, fails the cookie check and is dropped (port counter 6, engine counters 2,
4 and 11).

We measured the loss with the model on the traffic of the full-length run:
64-byte frames at line rate, 10 % legitimate segments of 256 concurrent flows of
up to 2,000 bytes each way, a given share of all frames forged on live 4-tuples
with random sequence and acknowledgement numbers, and random forged ACKs for the
rest. The client scale of each flow is drawn from 0, 2, 6, 7, 8, 9, 10 and 14, or
off for one flow in five. Each condition ran 4,000,000 frames (336 ms of line
rate) on two seeds (``make live-forgery``, commit 36a1418, live-tuple forgery run
record).

.. list-table::
   :header-rows: 1

   * - Forged on live 4-tuples
     - SERVER_WSCALE
     - Legitimate segments lost
     - Lost per forged ACK on a live 4-tuple
   * - 30 % of all frames
     - 14
     - 8.2 to 9.6 %
     - 2.8e-2 to 3.3e-2
   * - 10 %
     - 14
     - 4.9 to 6.3 %
     - 5.0e-2 to 6.5e-2
   * - 1 %
     - 14
     - 0.05 to 0.2 %
     - 5.3e-3 to 2.1e-2
   * - 30 %
     - 7
     - none
     - 0
   * - 30 %
     - 15 (off)
     - none
     - 0

The count per forged ACK depends on how long the traffic goes on, because the
traffic does not react to a drop, and a flow whose digest has walked away loses
every later segment. How soon a flow is first hit is the steadier figure. At a
30 % share and SERVER_WSCALE 14, a flow whose client also scales by 14 lost its
first segment after about 250 forged ACKs on its 4-tuple (3.9e-3 to 4.3e-3 first
losses per forged ACK, 173 of 184 such flows hit), a flow at client scale 10 after
7,000 to 8,000, and one at scale 8 or 9 after 35,000 or more. No flow whose client
scale was 7 or less, or off, lost a segment in 1.4 million forged ACKs on such
flows, and with SERVER_WSCALE 7 no flow lost one at all.

On the card, 10 ms of the same traffic at a 30 % share (``make tb-full-live
TB_FULL_MS=10``, commit 3c10c09) dropped 105 legitimate segments of about 12,000.
The 40 failures it prints are all segments that the model drops as well when it
replays the card's S8 order, and 6 further failed checks are not printed
(full-length run record). The model alone loses 105 of 11,979 on the same generated frames, on 5
of 262 flows, all at client scale 14. Real TCP would retransmit a dropped segment,
and the retransmission fails in the same way, so the connection stalls. This is a
known limit of the window rules.

Latency
-------

No frame may leave more than 4 us after its last byte arrived. For a 64-byte
frame the budget is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Content
   * - last byte to verdict
     - 2.3 us
     - RGMII capture and RX MAC (about 6 ``rx_clk`` cycles), RX FIFO crossing
       (one ``rx_clk`` cycle in the store stage and about 5 core cycles),
       request queue wait behind the other seven ports (at most 32 core
       cycles), S1 to S4 (up to 10), the SRAM round trip with both FIFO
       crossings, the two command slices and the response register (about 16),
       S6 to S9 (about 5), cookie verifier (12) and verdict queue (2)
   * - verdict to first bit on the pins
     - 0.2 us
     - verdict check, descriptor update, hold-buffer read and the lane's output
       registers (6 core cycles, lane unit testbench), two pipeline
       registers across the die, TX FIFO crossing (one core cycle in the store
       stage and about 5 ``clk125`` cycles), TX MAC start (two ``clk125``
       cycles, for its registered start test and the read it asks for a cycle
       ahead) and the output DDR cell
   * - previous frame still leaving
     - 0.7 us
     - one 64-byte frame with preamble and gap, 672 ns
   * - the frame itself
     - 0.6 us
     - 64 bytes and 8 bytes of preamble, 576 ns
   * - margin
     - 0.2 us
     -

The lookup of a 64-byte frame is issued when its TCP header ends, 10 bytes
before its last byte, so the first line has 80 ns in hand as well. The estimate
of the first line is about 84 core cycles, 1.12 us, so the bound holds with the
engine loaded at the rated rates. The 32 cycles of queue wait assume at most one
request queued per port, and the grant bound under Frame deadline below gives
the worst wait at the rated rates. Above the rated new-flow rate a lookup would
wait several rounds, and before the deadline was added frames left up to 9.6 us
after their last byte in the testbench's flood of valid cookies on all eight
ports (capture-shed on commit d3ef69e). Of these 84 cycles, about 8 core cycles (104 ns) come from the
registers that keep every net across the die between two registers: the store
and prefetch stages of the RX FIFO and both SRAM FIFOs, the command slices and
the response register. The TX FIFO's own stages and the TX MAC's registered start
add 37 ns to the second line. The testbench measures the bound on every frame.
In the release run of commit 2518d5d the worst frame of the 100 ms full-length run
at line rate on all eight ports left 1.81 us after its last byte arrived, and the
worst of the short cases outside their overload phases 2.11 us, against 1.60 us and
1.88 us in the full-length run record from before these stages. The cookie verifier takes twelve cycles instead of six
since its multipliers use their own input and output registers.

A long frame cuts through: it starts to leave once its verdict is known and 64
bytes are stored ahead of the read point, so its last byte leaves a fixed delay
after it arrives, however long it is. A frame whose last word is already stored
waits for its status word instead, so a bad 64-byte frame is always dropped whole
rather than aborted. The IPv4 rule that the total length must fit in the frame
can only be decided at the end of the frame. By then the segment has been looked
up like any other, and its update or insert stands, as for a frame whose FCS
fails late. The frame itself gets the malformed policy, and one that fails the
rule after it started to leave is aborted.

Frame deadline
~~~~~~~~~~~~~~

Every frame has two deadlines, both counted from its allocation in the hold
buffer. A frame that waits for a lookup must have its verdict by the verdict
deadline, and every frame must start to leave by the start deadline. The hold
buffer resolves a frame that misses either one as a late frame. This keeps the
bound at any load, however long the engine's queues grow and however slowly the
paired port sends.

Time is kept by copies of one free-running 10-bit count of ``core_clk`` cycles
(``time_base``), one beside each parser, each hold buffer and the flow engine. The
copies have no reset and start from the same configuration value, so they hold
the same value in every cycle whatever resets come and go, and synthesis is made
to keep them apart. An age is a difference of two counts modulo 1024 cycles
(13.65 us), far more than any age that matters, and the hold buffer marks a frame
that has waited too long so that its age never wraps back (below). A frame's
allocation time is the count in the cycle its first word leaves the parser's
input register, which is the cycle in which the hold buffer allocates its
descriptor. The descriptor keeps it, and the lookup request carries it in the
field RQ_TIME.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - TIME_W
     - 10 bits
     - width of the count and of every age
   * - VERDICT_DEADLINE
     - 192 cycles (2.56 us)
     - the oldest age at which a frame's verdict is still accepted
   * - VERDICT_PATH
     - 4 cycles
     - from the engine's verdict register to acceptance in the hold buffer
   * - VERDICT_LATENCY
     - 64 cycles
     - from an S1 decision to the engine's verdict register for a hit or a drop,
       worst case
   * - LOOKUP_DISCARD_AGE
     - 124 cycles (1.65 us)
     - the oldest age at which S1 grants a request
   * - START_DEADLINE
     - 212 cycles (2.83 us)
     - the oldest age at which a frame may start to leave
   * - TX_AHEAD
     - 12 words
     - the most words the paired TX FIFO may hold, by the lane's count, when a
       frame starts

VERDICT_DEADLINE comes from the budget above. A 64-byte frame's last data word
leaves the parser's input register 15 words (480 ns) after its first, because the
parser follows the line. Both words come the same way from the pins, through
RGMII capture and the RX MAC (about 7 ``rx_clk`` cycles), the RX FIFO crossing
(about 5 core cycles) and the input register, which takes at most 150 ns. The
last byte therefore arrived at least 330 ns after the allocation time, and the
first line of the budget lets the verdict come 2.3 us after the last byte, so up
to 2.63 us (197 cycles) after allocation. A longer frame's last byte comes later,
so the 64-byte frame sets the limit. We take 192 cycles. A frame with no verdict
at age 193 is resolved late in that cycle, still four cycles (53 ns) inside the
limit, and those cycles cover the rounding in the receive path's figures.

A late frame takes the late policy (POLICY[6], drop after reset). It counts in
port counter 15 and in counter 5 or 7 by its policy, and a dropped one is
captured with drop reason 9. The verdict that comes after it is refused and
counted in port counter 13. The lookup itself is not undone. A hit's digest
update and a valid cookie's insert stand, as for a frame whose FCS fails late,
so a handshake ACK dropped late still opens its flow and the client's
retransmission passes. A frame whose port epoch changed is still resolved at
once with the table-unavailable policy, as before.

S1 spends no grant on a lookup that can no longer be used. From the decision to
the engine's verdict register a granted lookup that hits or is dropped takes at
most VERDICT_LATENCY cycles, and VERDICT_PATH more cycles take the verdict through
the shared verdict register, the lane's copy of it and the hold buffer's read and
accept stages. S1 therefore grants a request only while its age is at most
LOOKUP_DISCARD_AGE = 192 - 4 - 64 = 124 cycles, and discards it otherwise. A valid
cookie's pass leaves with its cookie result, as a drop does, a pending check's pass
leaves nine cycles after the miss's write-back, earlier than its drop would, and a
re-lookup is granted under the same age limit (Verdicts), so the same bound holds
for all three. A discarded
lookup never reaches S8, so it changes nothing in the table and the model never
sees it. It is counted in engine counter 12, and its frame is resolved late by its
hold buffer. The freshness of each held request is a register formed a cycle ahead
from the age one cycle younger, so the round robin reads a register and the age
compare adds no logic to the grant. Several ports can hold a stale request at
once, and S1 discards them one per cycle, lowest port first, so that each counts
once.

VERDICT_LATENCY is a miss's path when it waits for nothing, plus the wait for
the operations ahead of it. The decision, the take, S1's record and S2 and S3
take 8 cycles, S4 and the SRAM round trip with both FIFO crossings about 18, the
gather and merge 2, write-back 4, S9 one, the cookie verifier 12 and the verdict
register one, 46 in all. Credits allow seven operations ahead of it. Granted in a
burst, one every other cycle, they pass the four-cycle loop 28 cycles after the
first of them, while the last was granted 14 cycles after the first, so it waits
14 more cycles, 60 in all. A hit needs 11 cycles less, because its verdict passes a queue of its own. The worst seen in the
testbench is 58 cycles (short-a, seed 1, deadline run record), and an
assertion in the engine checks in every simulation that each granted lookup was
at most LOOKUP_DISCARD_AGE old at its decision and that its verdict leaves the
engine by the age VERDICT_DEADLINE - VERDICT_PATH. When every operation reads
four slots the command port takes five cycles per operation, and a lookup can
take up to about 85 cycles. That load is above the engine's rate of 15 M
operations/s at four reads, and a verdict that misses its frame there costs the
grant but not the bound.

At the rated rates the deadline never fires for a hit or a drop. The lookup of a
64-byte segment is queued about 32 cycles after its allocation, when the window
field in word 12 has been read (12 words at 2.4 core cycles each, and the event and
queue registers), and it reaches the engine's holding register 4 cycles later. A
port's lookups then come at least 47 cycles apart, and one round of S1 with
inserts and moves at the rated new-flow rate takes at most 44 cycles, plus about
6 of register delay (design review DR-17). So each port has at most one request
waiting, it is granted within 50 cycles of being queued, and its age at S1 is
at most about 86 cycles, 38 below LOOKUP_DISCARD_AGE. IP options move the lookup
2.4 cycles later per word, 24 cycles for the largest, which still leaves 14. The
verdict of a hit or a drop is then accepted by 86 + 64 + 4 = 154 cycles, 38 inside
the deadline. At the rated rates no lookup is discarded, and a handshake ACK's
pass, which leaves with its cookie result, is accepted by the same age.

Above the engine's rate each port's requests age while they wait for a grant.
S1 grants the fresh requests round robin, so every port gets the same share of
grants and a port that asks for less than its share loses nothing, as long as S1 has
insert-queue reservations to give. An insert held for a stash entry keeps its
reservation. Under a flood of valid handshakes on a table at the rated load all 16 can
be taken, S1 then admits no port, and lookups of ports far below their share are
discarded as well (flow engine case flood_loaded: 9 of 800 lookups of lightly loaded
ports discarded). The excess of
the other ports grows old in their queues and is discarded at S1, and those
frames are resolved late. With valid cookies on all eight ports at line rate
(23.8 M operations/s against the loop's 18.75 M/s) each port loses about its
share of the excess, and every lookup that is granted makes its deadline.

What is lost above the excess is the loop's idle turns, and S1 leaves few. A
discard takes no decision and no grant, since the round robin reads only the fresh
requests. The loop stands idle only when the operation at its head still waits for
its reads (Admission). That happens to one that reads three or four slots, and to
one granted a few cycles late because S1 had nothing it could grant, with the
insert queue's reservations all taken and every queued insert waiting for a stash
entry. Scrubs take turns of their own. At 1.05 times the loop's rate on a nearly
empty table, with 65 % of the frames valid handshake ACKs, the loop retires 0.997
to 0.998 operations per four cycles, and the loss stays within the excess (the
testbench's overload-105 phase).

Because the discards empty the request queues, a queue fills only in a burst,
and the shed policy (POLICY[4], counter 8, drop reason 6) stays for that case.

The verdict deadline alone does not bound the wait for the transmit side. A
receive link that sends faster than its paired port can transmit, by more than the
4.8 % that the shortened gap absorbs, used to fill the TX FIFO and the hold buffer
with frames that had their verdicts, and those frames left up to 78.8 us late
until the hold buffer refused new ones (the testbench's hold-buffer-full phase,
2-byte gaps at +200 ppm). The hold buffer therefore also limits when a frame may
start, and it starts a frame only while little is ahead of it, so that the start
fixes when the frame's last bit leaves.

A frame starts in the cycle in which the hold buffer issues the read of its first
word. It may start only while the paired TX FIFO holds at most TX_AHEAD words by
the free count that the lane sees. The FIFO's three-word prefetch buffer and the
TX MAC's word register hold up to four words more, so at most 16 words, one
64-byte frame, are ahead of it. The free count counts a word nine cycles after
the hold buffer issues it: three lane registers, two pipeline stages across the
die each way, the FIFO's free count register and the hold buffer's input
register. A start uses the room test two or three cycles after it is formed and
comes at least four cycles after the last word of the frame before, so up to eight
words can be missing from the count. While a word has been issued in the last
eight cycles the FIFO must therefore show at most 4 words instead of 12. The lane
sees 1020 free words for an empty FIFO (``port_lane`` parameter
TX_WORDS), because the top level hides the four words of the path across the die
from the count.

START_DEADLINE comes from the same budget as VERDICT_DEADLINE. What is ahead of a
starting frame is at most one 64-byte frame with its preamble and gap, 672 ns,
the budget's third line. The frame's own path from the hold buffer to the pins,
the second line less the three cycles of the verdict check, takes place at the
same time, so its first bit leaves at most 0.7 us after the start. Only a frame
ended early by an abort word can put a second preamble and gap (160 ns) into those
16 words, and the margin covers that. A 64-byte frame then takes 0.6 us to leave,
and its last byte arrived at least 330 ns after allocation. With the 0.2 us margin
it must therefore start by 0.33 + 4.0 - 0.6 - 0.7 - 0.2 = 2.83 us after
allocation, 212.3 cycles, and we take 212. A frame whose verdict is accepted at
the last moment, age 192, starts at age 193.

The same deadline holds for every length. A frame of L bytes arrives 8(L - 64) ns
later after its allocation than a 64-byte frame and takes exactly as much longer
to leave, so the sum does not change. A long frame that cuts through starts once
its verdict is known, 64 bytes are stored ahead of the read point and the TX FIFO
has room, and it then leaves at the rate it arrives. A transmit clock 200 ppm
slower than the receive link adds 2.4 ns over a 1526-byte frame, which the
rounding to 212 cycles covers. A long frame that has not started by its deadline
is dropped once its end is stored, because the hold buffer cannot skip a frame
whose end it does not know. Nothing waits behind it meanwhile, since the next
frame is allocated only after its end.

A frame that cannot start by START_DEADLINE is dropped whatever POLICY[6] says,
because passing it would break the bound that the deadline exists for. It counts
in port counters 15 and 7 and is captured with drop reason 9, as a frame whose
verdict was late. Its verdict, if it needed one, was accepted, so nothing is
refused. POLICY[6] still decides a frame whose verdict is late, and a frame that
it passes must then start by START_DEADLINE like any other. A frame with a bad
receive status keeps drop reason 8, and a frame whose total length overruns it
is dropped late even if the malformed policy would pass it.

The start test is formed in the release pipeline two cycles ahead, from the
head's registered allocation time, so a frame starts only in a cycle in which its
age is at most 212, and one that has not started is dropped from the cycle in
which its age passes 212. The lane testbench puts one start on each side of that
edge. A pass verdict that starts its frame at once needs no test, because it was
accepted by age 192.

At the rated rates the start deadline never fires. A frame is ready to start once
its verdict is accepted, by age 154 as shown above for a hit or a drop, or once it
is stored if it needs no verdict. The transmit side keeps up with its receive
link, so at most the frame ahead of it is still leaving, and that frame arrived at
least 50 cycles earlier. The room test lets a frame start behind a 64-byte frame
once all of that frame's words are counted and five have gone, about 29 cycles
after it started (28 to 43 cycles in the lane testbench's phase of verdicts out of
order, with frames of 64 to 80 bytes), so a waiting frame gains on the frame
ahead. Behind a long frame that cut through, a frame waits for that frame's tail,
which leaves as far behind its arrival as that frame started after its own
allocation, less the time between the two frames. Either way such a frame starts
by age 156, 56 cycles inside START_DEADLINE. A handshake ACK's pass can be
accepted as late as age 192 (Verdicts), and the ACK still starts well inside
START_DEADLINE, because the frame ahead of it arrived at least 50 cycles earlier.
No legitimate segment is dropped by the start deadline at the rated rates.

A one-bit age test reads correctly up to an age of about 720 cycles and wraps
after that. A frame can only be that old when the transmit side has given no room
for many microseconds while a frame ahead of it was leaving. A sweep therefore
reads the allocation time of one descriptor per cycle and marks the descriptor
expired once its age reaches START_DEADLINE - 1. The mark stays until the
descriptor is allocated again, every descriptor is visited within 64 cycles, and
both deadlines treat a marked head as late. A frame that waited for any length of
time therefore leaves as a late drop and never looks young again.

With this rule the testbench's hold-buffer-full phase drops 188 of the 2,537
frames of the fast port late (7.4 %, as many as the receive link sends in excess
of the transmit side's 80 byte times per frame), refuses none, and the worst frame
leaves 3.50 us after its last byte (short-overflow, seed 1, lane timing run
record).

Transmit gap and drift
~~~~~~~~~~~~~~~~~~~~~~

The receive link of port p can run up to 200 ppm faster than ``clk125`` (100 ppm
at each end). The TX MAC keeps a 12-byte gap, and shortens it to as little as 8 bytes
whenever the first word of the next frame is in the TX FIFO by the end of the
current one. For 64-byte frames
that turns 84 byte times into 80, which is 4.8 % of headroom against 0.02 % of
drift, so the transmit side never falls more than one gap behind its receive link,
for long frames as well as short ones.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Worst fill
   * - RX FIFO, per port
     - 1024 words, 4 KB
     - the parser reads 2.4 times the line rate, so the FIFO holds under one frame
       unless the hold buffer is full
   * - hold buffer, per port
     - 2048 words, 8 KB, 64 descriptors
     - 2.3 us of verdict wait plus one frame leaving is under 400 bytes of
       64-byte frames (six frames) or two full-size frames
   * - request queue, per port
     - 4 requests
     - one 64-byte frame every 50 core cycles, so the queue is empty except in
       overload
   * - TX FIFO, per port
     - 1024 words, 4 KB
     - the hold buffer writes at 2.4 times the line rate, and the TX MAC drains one
       frame at a time
   * - forwarding buffer
     - 8 changes
     - 7 operations ahead of the oldest, one change each, and one more for the
       lag of the S3 mark
   * - stash
     - 4 entries
     - one per displacement in flight until its moves free it, and an insert
       waits for a free one

Host bus, watchdog and quarantine
---------------------------------

The host uses SPI mode 0 with 32-bit registers. SCK, CS_N and MOSI are
synchronized into ``core_clk``, which limits SCK to 12.5 MHz with high and low
times of at least 40 ns. The transactions and the register map are given in the
interface description.

The watchdog and the relay drive run on the on-chip oscillator, not on the PLL.
Any write to WATCHDOG restarts the watchdog period and loads it from
WATCHDOG_PERIOD. If that many milliseconds pass without another write, or the PLL
loses lock, all four relays drop at once, and a period of 0 has lapsed as soon as
it starts. Only power-on resets the watchdog, so a core reset, a card reset or a
PLL loss neither restarts it nor ends a lapse. A de-energized relay is the bypass, so an unconfigured, reset or dead card
leaves every link connected straight through. The oscillator's tolerance applies
to the period, so the host should service the watchdog at least twice per period.

A port whose receive clock has not toggled for 2 us, or whose in-band status
reports link down, is quarantined. Its receive path is held in reset, its partial
frame, RX FIFO and hold buffer are discarded, verdicts returning for it are
dropped, and its paired transmit port receives nothing from it. The in-band status
decoder and the clock-presence detector are never in that reset, so the port sees
its link come back. Quarantine ends when both have been good for 10 ms. A port
starts quarantined at power-up and leaves quarantine once its link is good.
Nothing shared waits on a quarantined port, and no verdict path back-pressures the
flow engine.

Every core reset and every quarantine advances the port's 2-bit epoch, which is
part of every frame handle and is never cleared. A verdict whose epoch differs
from the port's is discarded and counted, so a lookup that was in flight across a
reset or a quarantine can never release a frame that arrived after it.

Drop capture
------------

Each hold buffer can copy a dropped frame out to the host bus before it skips it.
The copy travels as a record stream to a store in the host bus, where each port has
one DP16KD in 512 x 36 mode, 16 slots of 32 words. The register view (reasons,
sampling, record layout, reads and pops) is given in the interface description.
The choices below are the ones the interface leaves to the design.

.. list-table::
   :header-rows: 1

   * - Part
     - Place
     - Job
   * - drop reason
     - parser and hold buffer
     - the parser stores the reason of its immediate decision in the descriptor's
       decision slot, the verdict slot keeps the engine's window bit, and the hold
       buffer picks the reason when it drops the frame
   * - sampling counts
     - hold buffer, 9 x 8 flip-flops
     - one count per reason, cleared by a core reset
   * - copy
     - hold buffer
     - reads the status word and the first 16 frame words through its own address
   * - record stream
     - lane to host bus
     - 34 wires per port, one beat per cycle
   * - capture store
     - host bus, 8 DP16KD
     - time stamp, slots, held counts, pops and the record read for SPI

Reasons
~~~~~~~

The hold buffer gives a drop the first reason that applies: a bad receive status
(8), the late length rule (5), then the parser's policy reason for an immediate
decision (2 to 7), the engine's verdict for a lookup (0 if the window bit is set,
else 1), table unavailable (7) for a lookup whose verdict was lost, or late (9)
for a lookup whose verdict missed its deadline under the drop policy and for a
frame that could not start to leave by its start deadline. A frame with
a bad status is therefore always reason 8, even if its lookup or a policy would
have dropped it too. This matches the counters, where such a frame counts by its
error alone.

Copy and release cost
~~~~~~~~~~~~~~~~~~~~~

A drop takes two release cycles, one more than it did before capture. In the
second, its registered reason selects its sampling count and rate, and the frame
is either skipped or copied. A skip in the first cycle sat on the path from the
descriptor RAMs to the read pointer, where the hold buffer alone reached 99.2 MHz
out of context against its 100 MHz target. The 64-byte cut-through test is
registered as well and counts only after two idle cycles, so a long frame starts
to cut through one cycle later than before. With both changes
``make lane-timing`` gives 104.4 MHz for the hold buffer (drop capture run
record). A selected drop with a free slot then spends 17 cycles in the copy: the
status word first, then 16 frame words from the frame's first word. The release of the next
frame therefore waits 18 cycles (240 ns) behind a captured drop.

A port receives a 64-byte frame at most every 50 core cycles, so a copy with its
decision (19 cycles) takes well under the time between two frames, and copies
only queue up when the verdicts of several waiting frames come together. Frames
that collect behind a slow verdict then leave 19 cycles apart instead of two,
which is still faster than they arrived, so the delay a copy adds to any frame
does not grow along the queue. A burst is also bounded by the store,
because a port with 16 records held captures nothing more until the host pops.
The 4 us bound has been measured by the top-level testbench with capture off
only.

The copy reads the frame store through its own address register, so the frame
keeps its place and ``read_pointer`` stays on its first word until the copy ends.
Advancing ``read_pointer`` during the copy would let the admission check count up
to 16 words as free that are still in use. The copy and the frame's counter
events (6 or 7) are decided in the same cycle. A quarantine that starts during a
copy lets it finish, because the store already counts the slot, and the store is
not written during a quarantine. Words past the frame's last
data word, and bytes past its end within that word, are sent as 0.

Record stream and store
~~~~~~~~~~~~~~~~~~~~~~~

A record is 18 beats on consecutive cycles: a header beat, the status beat with
the reason and port, and 16 data beats. Each beat has a valid bit, a first-beat
bit and 32 data bits. In the lane each frame word is registered once after the
EBR before it is formatted, because the EBR's output delay leaves no room for the
formatting in the same cycle. The stream leaves the lane from a register, crosses
the die through two pipeline registers in the top level and enters the store
through an input register, so the header reaches the store 6 cycles (80 ns) after
the drop was decided, and its time stamp is taken then. The store writes the time stamp as
word 0 and the following beats as words 1 to 17 of its current write slot. The
time-stamp counter is cleared by a core reset.

A record counts as held once word 17 is written, and IRQ_STATUS[3] is set one
cycle later. CAPTURE_POP advances the port's read slot and its pop count only if
the port holds a record, so a pop of an empty port is ignored. The SPI read of
0x0400 + 32p + w reads word w of port p's read slot in every EBR at once and
selects one, two cycles after the address, well within the eight SCK cycles of
the dummy byte. Words 18 to 31 of the window read 0, as do all words of a port
that holds none.

Slot accounting
~~~~~~~~~~~~~~~

The hold buffer counts the records it has started, and the store sends back each
port's pop count. Both are 5 bits and wrap. A drop is copied only while started
minus pops is below 16. The pop count reaches the lane through an output
register, two pipeline registers and the lane's input register, so a pop frees
its slot for the lane 5 cycles after it takes effect in the store. Pops are at
least one SPI write (56 SCK cycles) apart, so the lane sees at most one slot
fewer than there is, never more. A slot is therefore never overwritten, and the
store asserts this in simulation.
Counter 14 counts the selected drops that found no free slot. A core reset clears
both counts together with the store.

Settings and interrupts
~~~~~~~~~~~~~~~~~~~~~~~

CAPTURE_RATE reaches the lanes through two pipeline registers and the lane's own
register, and the hold buffer reads a drop's rate one cycle before it releases the
drop, so a drop released in the four cycles after the write still uses the old rate. The sampling count of a reason runs whether or not its rate is set.

The two ``phy_int_n`` pins are asynchronous and independent, so each passes the
same two-stage flop synchronizer (``sync_bits``) into ``core_clk``, and STATUS[7:6]
shows their levels after it. The synchronized low level sets IRQ_STATUS[4] or [5]
in every cycle, so a clear written while the pin is low does not hold. The pins
are not debounced. ``host_int_n`` comes from a register, one cycle after the
IRQ_STATUS, IRQ_MASK and CONTROL bits that drive it.

Counter 14 is the fifteenth port counter, so the counter bank's round grew from 124
to 132 cycles (1.8 us). It counts in the 7-bit class, like the verdict counters,
because a full store can lose a drop every other cycle.

Resets
------

Resets are asserted asynchronously and released synchronously in their own clock
domain. A FIFO whose writer or reader is in reset shows full to its writer and
empty to its reader until both sides are out of reset, so no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic
     - Effect alone
     - First access after it
   * - rx[p]
     - RGMII receive data path, RX MAC and RX FIFO write side of port p
     - the frame being received is lost; frames already in the RX FIFO complete;
       lookups in flight complete; no counter is cleared
     - the first frame whose preamble starts after the release is received whole
   * - tx
     - TX MACs and TX FIFO read sides
     - frames leaving are cut short on the wire with one byte time of TX_ER,
       each counted in port counter 11 of the port it arrived on and not in
       counter 10, and a frame lost in a TX FIFO counts in neither; the TX FIFOs
       show full to the hold buffers, which hold their frames
     - the TX MACs restart with a full gap before their next frame
   * - table
     - SRAM controller, both SRAM FIFOs, flow engine, valid map, window check,
       cookie verifier
     - lookups in flight are lost and their frames get the table-unavailable
       policy when their verdict never comes (the hold buffer sees the epoch of
       the table group change); both valid-map copies are cleared (109 us), so
       the table is empty; counters are kept
     - requests are admitted in the first cycle that STATUS shows the table ready;
       a read response from before the reset carries an old epoch and is dropped
   * - core
     - parsers, hold buffers, host bus registers, TX FIFOs, and the TX MACs
       through the same stop as a tx reset
     - every stored frame is discarded and every port epoch advances; frames
       leaving end with one byte time of TX_ER; counters, secrets and seeds
       return to their reset values, and no cookie is valid until the next
       commit; the quarantine state and the watchdog are kept
     - the first frame whose first word reaches the parser after the release is
       handled whole
   * - watchdog
     - watchdog and relay drive
     - power-on only: relays drop
     -

A card reset asserts every reset above except the watchdog's at once, as a loss
of PLL lock does. A frame that is leaving then ends with one byte time of TX_ER,
as under a tx reset, and every port starts quarantined again. A loss of lock
can stop ``clk125`` with it, so a frame leaving then may end without TX_ER.

The table reset is released only when both its ``core_clk`` and its ``clk125``
parts have been in reset together and the SRAM command queue is empty, so neither
side can keep a half-finished exchange. Every SRAM read also carries the table
epoch, and S6 drops a response whose epoch does not match, so a reset of either
side can never shift read data onto another operation.

Pins and banks
--------------

The board fixes the banks: RGMII at 2.5 V, SRAM at 1.8 V, host and relays at
3.3 V on the bottom beside the configuration pins.

The SRAM needs 97 pins: 19 address, 72 data, clock, chip enable, write enable,
ADV/LD, output enable and a clock feedback input. The requirements place it on
the top side, whose banks 0 and 1 have 32 + 40 = 72 pins, 25 short. The pin count
of the part is the external figure, so it is kept, and the SRAM also takes 25 of
the 32 pins of bank 2, the upper bank of the right side, at 1.8 V. The inside
ports then fill bank 3 exactly (4 x 12 = 48), so every PHY management signal sits
on the left side at 2.5 V.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - Pins used
     - VCCIO
     - Use
   * - 0
     - top
     - 32 of 32
     - 1.8 V
     - SRAM
   * - 1
     - top
     - 40 of 40
     - 1.8 V
     - SRAM
   * - 2
     - right, upper
     - 25 of 32
     - 1.8 V
     - SRAM
   * - 3
     - right, lower
     - 48 of 48
     - 2.5 V
     - inside ports 4 to 7
   * - 6
     - left, lower
     - 42 of 48
     - 2.5 V
     - outside ports 0 and 1, 8 PHY resets, 2 PHY interrupts, 8 LEDs
   * - 7
     - left, upper
     - 29 of 32
     - 2.5 V
     - outside ports 2 and 3, two MDIO buses, ``ref_clk``
   * - 4
     - bottom
     - 10 of 14
     - 3.3 V
     - SPI, host interrupt, 4 relay drives, card reset
   * - 8
     - bottom
     - 0 of 13
     - 3.3 V
     - configuration only

That is 226 of the package's 259 user pins, in line with the requirement of
about 225. Every receive clock enters on a primary clock pin (PCLKT or GR_PCLK) of
its own bank, and the constraint check compares every pin, bank and I/O standard
with the package database.
