Floorplan
=========

The pins fix the edges of the floorplan. The outside ports 0 to 3 are on the
left side (banks 6 and 7), the inside ports 4 to 7 on the lower right (bank 3),
the SRAM along the top and the upper right (banks 0, 1 and 2) and the host pins
at the bottom (bank 4). The plan puts each port's MAC, parser and hold buffer
along its own edge, the flow engine with the valid map, window check and cookie
verifier in the upper middle under the SRAM controller, and the host bus at the
bottom centre. Everything that runs between an edge and the centre is
registered at both ends and in between.

We do not constrain placement. The constraint file holds only pins, I/O
standards and clock frequencies, so the floorplan below is the placer's result
(nextpnr, static placer). ``make floorplan`` prints where each unit landed from
the routed design of the committed seed.

Cross-die paths
---------------

Each lane is joined to the centre by four paths in ``core_clk``, each with a
fixed number of register stages (``CROSS_STAGES`` = 2 in ``ackf_top``):

.. list-table::
   :header-rows: 1

   * - Path
     - Direction
     - Stages
     - Flow control
   * - lookup request
     - lane to flow engine
     - one ``pipe_slice`` with a skid entry, then the engine's own port holding
       register
     - valid/ready; ready leaves the slice from a register
   * - verdict bus
     - flow engine to every lane
     - 2
     - none, the bus never stalls
   * - frame words
     - lane to the paired port's TX FIFO, across the die
     - 2
     - credit: the free count comes back through 2 stages, and the lane is shown
       4 words fewer than the FIFO has free
   * - TX FIFO free count
     - paired MAC to lane
     - 2
     - part of the credit above

A frame word therefore needs two cycles (26.7 ns) to reach the far MAC, and the
free count two more to come back, which the credit hides, so the TX FIFO never
overflows and the lane never waits on a round trip. Statistics events (16 per
port) take one register stage towards the host bus.

What the placer did
-------------------

Seed 1 of commit b41bc33 uses 49,101 of 83,640 logic cells (59 %), 25,724
flip-flops, 134 of 208 block RAMs and 24 of 156 multipliers. Rows are counted
from the top (y = 0) and columns from the left (x = 0) of the 127 x 96 grid.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre x, y
     - Middle 90 % in x
     - Middle 90 % in y
   * - MACs 0 and 1 (bank 6)
     - 1,105 each
     - 25, 80 and 11, 76
     - 3 to 32
     - 69 to 87
   * - MACs 2 and 3 (bank 7)
     - 1,102 and 1,108
     - 26, 18 and 19, 21
     - 6 to 37
     - 14 to 27
   * - MACs 4 to 7 (bank 3)
     - 1,096 to 1,281
     - 95 to 99, 63 to 77
     - 76 to 117 (MAC 6 also has about 180 cells named after its nets on the
       far left)
     - 44 to 88
   * - lanes 0 to 5
     - about 2,380 each
     - 49 to 64, 61 to 77
     - 17 to 98
     - 32 to 93
   * - lanes 6 and 7
     - 2,356 and 2,433
     - 51, 36 and 50, 35
     - 16 to 100
     - 11 to 56
   * - flow engine (arbiter, queues, forwarding, merge)
     - 20,708
     - 78, 34
     - 11 to 122
     - 3 to 64
   * - window check
     - 7,464
     - 86, 21
     - 62 to 116
     - 8 to 35
   * - valid map
     - 706
     - 87, 39
     - 54 to 107
     - 24 to 46
   * - cookie verifier
     - 3,296
     - 20, 29
     - 7 to 44
     - 12 to 38
   * - hash
     - 944
     - 35, 34
     - 21 to 46
     - 31 to 38
   * - SRAM controller
     - 862
     - 77, 11
     - 40 to 121
     - 2 to 26
   * - host bus
     - 3,938
     - 30, 51
     - 3 to 105
     - 19 to 86

The MACs sit at their pins, as they must, because their I/O registers are in the
pad ring. The SRAM controller sits along the top, and the window check and the
valid map below it on the right, which matches the plan. Everything else differs
from it:

* All eight lanes were pulled into the lower middle of the die instead of along
  their edges. A lane has one narrow path to its MAC (the RX FIFO read side and
  the TX FIFO write side, both in the MAC) and many wide ones to the centre (the
  209-bit request, the verdict bus and the frame words to the other side), so the
  placer put it next to the centre. The long paths now run from each MAC's FIFO
  to its lane instead of from the lane to the engine.
* The flow engine does not stay in the upper middle. Its 20,708 cells fill the
  upper half from x = 11 to x = 122, with the cookie verifier and the hash on the
  left and the window check on the right.
* The host bus has no place of its own. Its counters are spread from x = 3 to
  x = 105 next to the lanes that feed them, and its centre is left of the middle,
  44 rows from its pins at the bottom.

The longest routed nets on the cross-die stages are 6.0 to 7.3 ns, inside one
``core_clk`` period, and the longest lane-to-stage net is 6.2 ns. So the stages
do their job, but they no longer sit where the plan expected, because the lanes
moved.

The placement picture that ``make results`` writes to ``runs/pnr/placement.png``
shows the same: red flow engine tiles over the whole upper half, green lanes over
the lower middle, blue MACs in two strips at the left and right edges, the SRAM
I/O in orange along the top and the host bus in purple patches between the lanes.
The bottom eight rows are nearly empty.

Would region constraints help
-----------------------------

The routed design misses ``core_clk`` by a wide margin (50.9 MHz against 75 MHz
on this seed), and its critical path lies inside the flow engine (from the
engine's ready state to its S9 hit logic), not on the cross-die stages. Pinning the lanes to their edges would not shorten those. It
would move the long nets back onto the lane-to-engine stages, which have the
registers to absorb them, and it would free the middle of the die for the flow
engine, whose cells are now spread across 110 columns. That is the case for
regions: one per side for the MACs and lanes, and one in the upper middle for
the flow engine, valid map, window check and cookie verifier.

nextpnr-ecp5 does not read region constraints from the constraint file. It takes
them from a Python script run before placement (``--pre-place``), which creates
a rectangular region and constrains cells to it by name. Such regions would have
to leave the placer enough room: the flow engine group alone takes 23,536 logic
cells (28 % of the device), 9,202 flip-flops, 64 block RAMs and 24 multipliers.
We have not tried this, so whether it closes ``core_clk`` is open.
