rcu_top placement, runs 13 to 20: pins by data flow, and a side for every cell
=============================================================================

Top back end 5 left 3,417 overflow in its global route probe, and the reading
by location pointed at the west column channel. Counting the nets that must
pass a horizontal cut through that channel (nets with pins both above and below
the cut, west of the column's centre) on back end 5's tree database gave 540 to
750 nets at every height, against about 600 vertical tracks on M3, M5 and M7.
Sorted by what they connect, the largest groups were the write data running up
from the south to bank 0's pins halfway up its east edge (68 to 74), the
responses of banks 0 and 2 jogging from their pins to the sampling column's
pins at other heights (70 at each cut), and top logic spread along the channel.

Place 13: pins by data flow
---------------------------

The bank's requests, write data, clock, reset and scan now take the first 16 um
of its east edge from the south end, which every copy turns toward a middle
channel, and its 74 response pins a 6 um span near the north end in a fixed
order. The sampling column places each copy's response pins level with them in
the same order (within 1.4 um), so the responses cross the column channel
straight. The IO placer keeps an ordered group in the database and reads it
again when the place stage places the pins a second time, so the scripts
declare it once.

The cut counts in place 13 fell to 464 to 584, and global routing (probe: ten
congestion iterations, layer adjustment 0.10, clock non-default rules off)
left 2,891 overflow. Read by net, 687 of the overflowing edges belonged to the
tag bus, whose drivers had been placed at the east end of the east middle
channel: ``cross_repeaters`` counted a sampling column pin as neither west nor
east, so these nets got no repeater pair and ran straight over the column. The
pass now counts every pin by the side of the column's centre it lies on.

Place 14: the queue east
------------------------

With the repeater fix, the hit pins back on the column's east edge, the result
queue seeded east and a third repeater pass after the last repair, place 14 had
752 crossing nets at the first pass and 3,851 overflow in the probe. Tracing
each repeater pair back and forward to registers showed that most crossings
joined a unit to itself: the step unit 68, the queue 37, the ray input 31, the
fill unit 21, and the request unit's tag and write data registers had landed
east. Global placement sees the column as a short hop, so every unit straddled
it.

Places 15 to 19: sides held by blockages
----------------------------------------

Every cell was given a side: registers by unit (the queue, the fill unit and
the three write data pipeline registers east, everything else west), other
cells by majority over their neighbours (seven rounds, nets of up to 32 pins).
This labelling cuts 555 nets. The west cells were then to be placed with the
east blocked and the east cells held, and the reverse.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - place 15
     - fill unit west
     - west cells 4,629 um2, 67.9% of the west's free area; stopped at 0.32 overflow
   * - place 16
     - fill unit and its pins east
     - 64.6% of the west's free area; timing-driven placement added 7.7% of
       buffers, then diverged (GPL-0305)
   * - places 17 and 18
     - west pass by wire length, density 0.65 and 0.72
     - stalled at 0.39 and 0.41 overflow, diverged (GPL-0305)
   * - place 19
     - west cells placed east start from their mirror image, tap cells left
       locked; density 0.66, then 0.80
     - stalled at 0.39 (diverged) and 0.45 (stopped)

The stall was not understood; it did not depend on the target density.

Place 20: sides as a starting point
-----------------------------------

Place 20 keeps the labels and the fill unit east but only uses them for the
start: a west cell that the initial placement put east starts from its mirror
image across the column, an east cell put west from a grid in the east middle
channel, and global placement then runs free with the keep-out of place 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossings (passes 1, 2, 3)
     - WNS (ps)
     - TNS (ps)
     - Probe overflow
   * - place 12 (before)
     - 608, 58
     - -253.4
     - -6,925.8
     - 3,417 (on back end 5's tree)
   * - place 13
     - 552, 48
     - -442.3
     - -25,458.7
     - 2,891
   * - place 14
     - 752, 52, 2
     - -445.9
     - -15,036.8
     - 3,851
   * - place 20
     - 617, 29, 1
     - -299.5
     - -8,323.1
     - 2,745

In place 20's probe, 1,189 of the overflowing edges belong to the gated clock
nets of the queue's ring entries, which the clock tree stage replaces with
local clones, and only 18 lie on vertical edges of the west column channel
(332 in place 14). The worst setup paths are inside the queue (its read
pointer to the result word, -299.5 ps), since 217 of its registers still
start west. Place 20 is the database of top back end 6.
