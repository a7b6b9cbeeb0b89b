Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each row below is a
fault that a case showed, the fix now in the design, and the test or run that
covers it. Every test and run named here passed on the design as landed, and the
README gives the commit of each figure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Insert I for flow G fills bucket (0, b) and pushes flow F from slot
       (0, b, 1) into the stash at S8, while lookup L for F has already read an
       empty stash and then merges G's entry for that slot. L misses and a
       legitimate segment is dropped. Two inserts can also take one slot from a
       stale valid bit.
     - high
     - Valid bits and the stash are forwarded state: the stash is searched at
       the merge as current state, and valid-bit changes are logged in the
       forwarding buffer with the data.
     - testbench case ``dr1-insert-stash-race``; flow engine unit case (stash race); pipeline ordering model
   * - DR-2
     - Server data A at S8 in cycle t and the client ACK B of the same flow at
       S4 in cycle t + 1. B's read can reach the SRAM before A's write leaves,
       and the merge excludes A's forwarding entry, so B writes back the old
       server side and A's advance is lost.
     - high
     - S8 queues its SRAM write in the same cycle as its forwarding entry, ahead
       of any later read, and the merge follows S8 order numbers.
     - testbench case ``dr2-two-directions`` at every spacing 0 to 25 cycles;
       flow engine unit case; pipeline ordering model
   * - DR-3
     - With 20-bit tags and a table at 90 % load, a new flow's handshake ACK
       meets a live flow with the same tag with probability 3.4e-6. The hit fails
       the window and never reaches the cookie check, so the connection never
       opens.
     - medium
     - A tag hit that fails the window also goes to the cookie check, and a
       valid cookie inserts. With several tag hits the first that passes is
       taken. The tag is 21 bits, all the layout allows.
     - model run with a forced tag collision (forged-ACK run record); testbench
       case ``tag-collision``
   * - DR-4
     - Bank 7 has 32 pins and was given 24 RGMII pins, 4 MDIO pins, 8 PHY resets
       and the reference clock, 37 in all.
     - medium
     - PHY resets and interrupts move to bank 6 (42 of 48); bank 7 keeps 29.
     - pin check in CI against the package database
   * - DR-5
     - The TX MAC shortened its gap only with two frames waiting. With the
       receive link 200 ppm fast and back-to-back 1518-byte frames cutting
       through, the lag grows by 0.2 us per ms and passes 4 us within 13 ms.
       With 64-byte frames the frame ended 4.04 us after arrival before any
       output path was counted.
     - high
     - The gap shortens to 8 bytes whenever the next frame is ready by the end
       of the current one; the budget gives 2.3 us to the verdict, 0.2 us to the
       output path and 0.2 us of margin.
     - testbench case ``dr5-fast-receive`` with 64-byte and 1518-byte frames at
       +200 ppm, the bound checked on every frame
   * - DR-6
     - A reset of ``clk125`` alone cleared the SRAM queue while reads waited at
       S6, so their credits never returned and every port stopped. A reset of
       ``core_clk`` alone let read data from before it arrive as the next
       operation's.
     - high
     - The SRAM controller, its FIFOs and the flow engine form one table reset
       group, released when the queue is empty; reads carry a reset epoch and
       stray responses are dropped.
     - testbench cases ``reset-rx-port-2``, ``reset-tx``, ``reset-table`` and
       ``reset-core`` with an access right after each; message ordering model
   * - DR-7
     - Under a connection flood of valid cookies the insert queue filled, the
       verifier could not retire, S9 could not hand over its miss, credits never
       returned and S1 could not issue the insert that would drain the queue.
     - high
     - S1 admits a port request only with an insert-queue place reserved;
       inserts and moves get a guaranteed share; overload is shed as counted
       drops at the parser queues.
     - testbench case ``connection-flood`` (0.3 ms in the short run, 3 ms in
       ``make tb-long``); pipeline ordering model
   * - DR-8
     - The watchdog and relay drive ran on the core clock. If the reference
       oscillator fails they freeze with the relays energized, and the links
       stay inline through a dead card.
     - medium
     - The watchdog and relay drive run on the on-chip oscillator, and the
       relays drop when the PLL loses lock.
     - testbench case ``watchdog-and-reference-loss``
   * - DR-9
     - After 60 s of bypass the scrubber had aged out every entry, and flows
       opened during bypass were never inserted, so every connection died when
       the relays closed.
     - medium
     - The epoch stops in bypass, and a host-enabled learning interval after a
       return passes and inserts misses whose cookie fails.
     - testbench cases ``bypass-and-return-learning`` and
       ``bypass-and-return-no-learning``
   * - DR-10
     - Clearing 512K valid bits takes the insert port for 109 us. Waiting stalls
       the pipeline and drops about 96 frames per port; yielding lets the sweep
       clear inserts made after the flush.
     - medium
     - Two valid-map copies selected by a generation bit flipped at the flush's
       S8 place; the retired copy is cleared in the background and a new flush
       is refused until then.
     - testbench case ``flush-then-insert``
   * - DR-11
     - A client's cookie carries scale 10 and the flow is inserted, but the
       entry keeps no scale. Its later ACK with window field 8192 (8 MB) is taken
       unscaled, the right edge lands 8 KB past the ACK, and a server with 6 MB
       in flight is dropped.
     - high
     - The entry keeps the client's 4-bit scale and a client-side bit, and every
       update scales each side's window by its own scale.
     - model unit tests of the window rules; testbench flows with scales 0 to
       14 and without the option
   * - DR-12
     - A quarantined port held its whole receive domain in reset, including the
       in-band status decoder and the receive-clock detector, so it never saw
       its link return.
     - high
     - The decoder and the detector stay outside the quarantine reset, and
       quarantine ends after both have been good for 10 ms.
     - testbench case ``quarantine-link-return``
   * - DR-13
     - A lookup reads slot k's valid bit as 0 at S3. A move then sets it at S8
       and frees its stash entry before the lookup reaches S4, so the lookup
       skips the read, falls back on the stale bit and finds the flow nowhere.
     - high
     - Every S8 change since the lookup's S3 mark is applied at the merge from
       the forwarding buffer, skipped slots included.
     - flow engine unit case 3; pipeline ordering model
   * - DR-14
     - A table reset 50 us into the background clear after a flush flips the
       generation back to a copy that is only half cleared, and flushed flows
       pass again.
     - medium
     - A table reset clears both copies completely before the table is ready.
     - testbench case ``table-reset-during-flush-clear``
   * - DR-15
     - A core reset restarts the descriptor ring, a forged ACK gets the handle
       of a legitimate segment still in the flow engine, and the old pass verdict
       releases the forged frame. A short quarantine does the same.
     - high
     - Each port's 2-bit epoch is part of the handle, advances at every core
       reset and quarantine and is never cleared; verdicts with another epoch
       are dropped and counted.
     - testbench case ``core-reset-epoch``
   * - DR-16
     - An insert displaces flow K into the stash, then a flush passes S8 before
       K's move. K survives in the stash and its move writes it into the new
       live copy. A lookup just behind the flush can also take a digest from the
       forwarding buffer that was written before it.
     - high
     - The flush also empties the stash and the forwarding buffer, and
       operations still between S3 and S8 treat their S3 valid bits as zero.
     - flow engine unit case 4; pipeline ordering model; model flush rule

Review of later changes
-----------------------

Changes to the architecture after the first review went through the same kind of
review. Unlike the table above, the rows here are not all fixed, and each says
where it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - DR-17
     - A change to admission let each port keep only one lookup waiting for its
       grant, so that a flood of valid cookies above the rated new-flow rate
       would shed lookups instead of making frames late. With all eight ports in
       phase at line rate (lookups 49 to 51 core cycles apart), a table full
       enough that each lookup reads four slots and inserts at the rated rate,
       port 0 comes last in the round robin and its wait clears about 50 cycles
       after its lookup, so its next lookup is shed and, under the default
       POLICY, a legitimate segment is dropped.
     - high
     - The change was reverted and the four-entry queue kept. Frames above the
       rated new-flow rate are now bounded by the frame deadline (CR-1) instead.
     - ``runs/shed_bound.md``; testbench case ``capture-shed`` (outside CI)
   * - DR-18
     - A lookup request that sits in one of the two request slices between a
       lane and the engine when a table reset starts is not cleared by it. After
       the reset it is looked up in the new, empty table, and a handshake ACK
       with a valid cookie among such requests inserts its flow there, although
       the verdict is refused by the port epoch.
     - low
     - Fixed. Both request slices of every port are emptied, and take nothing,
       for as long as the table is not ready, so a table reset loses the
       requests inside them like every other lookup in flight.
     - testbench case ``queues`` (phase ``table-reset-request-slices``), which
       counts 32 lookups and 32 inserts after the reset on the unfixed design
       and none with the fix, and the slice unit test in ``make top-test``
   * - DR-19
     - The scrubber owes one bucket per EPOCH_PERIOD / 262,144. At 100 ms that is
       one bucket every 28.6 core cycles, and once 64 are owed an urgent scrub
       takes every other grant, which adds about 20 core cycles to a lookup's
       wait under load. At periods much below 100 ms the scrubs take grants that
       line-rate lookups need.
     - low
     - Not fixed. The latency budget and the rated rates hold at the default
       period of 10 s; the interface gives the lower limit.
     - by reasoning only, no run
   * - CR-1
     - A deadline on the frame alone sheds a lookup only after its frame is gone.
       With valid cookies on all eight ports (23.8 M operations/s against the
       loop's 18.75 M/s) each port is granted about every 64 cycles while a
       lookup arrives every 50.4. The four-entry queue never fills, requests leave
       it only at their deadline, and S1 grants the oldest, 128 to 179 cycles
       old, whose verdict needs 35 to 47 more. Only about 32 % of hit grants and
       8 % of cookie grants can still be used, and at 2 % overload about 69 % of
       hits are dropped.
     - high
     - S1 grants a request only while its age is at most LOOKUP_DISCARD_AGE
       (124 cycles), the deadline of 192 cycles from allocation less the worst
       64 + 4 cycles from the decision to acceptance, and discards it otherwise,
       counted in engine counter 12. The frame is resolved late by its hold
       buffer.
     - flow engine unit case ``deadline`` (the age boundary at S1 and a flood at
       twice the engine's rate); the engine's assertions on the age at each grant
       and each verdict; testbench phases ``capture-shed-short`` and
       ``engine-overload`` (every frame within 4 us) and ``overload-105``, which
       offers 105 % of the engine's rate and must lose no more than the excess
       plus a stated allowance, all in ``make tb-short``
   * - CR-4
     - At the release routing's 1.7 ns per net, a clk125 path with three levels
       of logic has four nets, 6.8 ns of routing and 7.3 to 7.9 ns in all
       against 8.0 ns, so one slow net breaks it.
     - medium
     - A clk125 path keeps to about two levels and a ``core_clk`` path to about
       five, and each clock's limit is set from the slow nets of the routed
       census rather than from the average net.
     - the census table of failing endpoints by logic levels and slow nets in
       the place and route record of each routing (``runs/pnr.md``, ``make
       census``), made for the release routing and for each routing of the
       changed design
   * - CR-5
     - With HASH_SEED4 equal to HASH_SEED0, five sets of five flows share b0, b1
       and the tag within each set. The first four of each set fill its pair, and
       the five fifth handshake ACKs arrive at one instant. Each insert displaces
       an entry, four fill the stash, and every chain passes entries between the
       two full buckets of its set for 31 moves, about 16 us, before it evicts.
       The fifth insert is held that long, so with the verdict at the insert's
       grant its ACK is resolved late and dropped.
     - high
     - Fixed. An insert whose four occupants all belong to its own pair evicts the
       victim at once and takes no stash entry (specification, Insert).
     - testbench phases ``five-inserts-answer`` and ``closed-nine`` of case
       ``aging-admission`` (both fail on the RTL before the fix); flow engine unit
       case ``closed_pair``; the pipeline ordering model, whose inserts into four
       taken slots may evict at once
   * - CR-6
     - A closed-pair insert that arrives while four other inserts hold every stash
       entry is held at S1 like any insert, since S1 cannot tell the pair is closed
       before S8. In the unit case it waited 877 cycles and was granted at age 956.
     - low
     - The ACK now passes at its cookie result and a segment of the flow that
       arrives during the hold passes on the insert's pending entry (CR-9). The
       specification and the interface state that
       such an insert is held like any other. It needs a badly chosen seed and a
       full stash at once.
     - flow engine unit case ``closed_held``
   * - CR-7
     - An insert held for a stash entry keeps its insert-queue reservation. With
       valid handshakes at line rate on the four outside ports of a table at the
       rated load, all 16 reservations are taken, S1 admits no port, and 9 of 800
       lookups of inside ports far below their share are discarded at S1.
     - medium
     - Open, listed in the README's known issues. One way out is to bound the
       reservations to the operations between the take and the cookie result and to
       give held inserts a queue of their own that sheds when full.
     - flow engine case ``flood_loaded`` (``make flow-findings``, fails)
   * - CR-8
     - HASH_SEED resets to 0, which makes s8 and s9 equal s0 and s1, so with the
       reset seed anyone can build sets of five flows on one bucket pair.
     - low
     - Not fixed in hardware. The interface tells the host to write a random seed
       before it enables filtering.
     - by reasoning, and the seed of ``five-inserts-answer``
   * - CR-9
     - A valid cookie's pass verdict was given at its insert's grant, so that a
       later segment of the flow would be granted behind the insert. When several
       displacing inserts hold every stash entry, the later inserts wait for moves
       to free one, and nine handshake ACKs at one instant into full bucket pairs
       had five inserts granted at ages 187 to 359, past the 188 cycles a verdict
       may take. Their verdicts were withheld and the ACKs resolved late, which the
       rated-load run saw for one ACK of its fill. Under the late-pass policy an
       ACK left before its insert and its server's answer missed.
     - high
     - Fixed. A valid cookie passes when its check ends, and its insert stays
       pending until its write-back, holding the entry it will write. A miss whose
       b0 and tag match a pending insert that S1 has not granted is checked
       against the newest such entry and passes on it at once, updating it, and
       that insert always writes its entry. A miss whose matching inserts are all
       granted goes round from the two-entry re-lookup slot, which S1 serves ahead
       of the ports, and only a miss that finds both places held is deferred into
       the insert queue (specification, Verdicts).
     - top-level cases ``three-move-chain-answer`` (fails on the RTL before the
       pending check, passes after it), ``held-late-pass`` and
       ``two-move-chain-answer``, and phase ``held-insert-answer`` of case
       ``aging-admission``; flow engine unit cases ``pending_answer`` (fails on the
       RTL before the pending check), ``deferral`` and ``relookup_stale``; the engine's assertion that a re-lookup reaches S8
       behind every insert it was deferred for; the rated-load full-length run
