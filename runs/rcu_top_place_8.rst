rcu_top placement, runs 21 to 25: the result queue's side
==========================================================

After back end 6 the worst setup paths ran from ``result_ready`` to the result
queue's clock gates (-328.4 ps after the tree), and placement put parts of the
queue on both sides of the sampling column. These runs tried to hold the queue
east. Places 21, 23, 24 and 25 ran on the netlist of commit b5694e8 (the
request's constant bits); place 22 was stopped after its global placement.
Each run ends at the repeater pass's count of nets across the column, which
is the figure that decided; ``place:`` lines are the place stage's own.

Place 21: every cell back to its side
-------------------------------------

After the free global placement, every cell that had crossed the column went
back to its labelled side, to its mirror image across the column::

   place: after global placement 1975 east cells and 2003 west cells back on their sides
   place: 1146 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -1117.5   tns_ps -427503.9   instances 36180

Against place 20 (617 nets, -299.5 ps) this is much worse: the labels of the
unnamed cells (a majority over their neighbours) do not follow their
connections well enough to override the placer.

Place 22: only the east cells back
----------------------------------

The same, but only for cells labelled east::

   place: after global placement 1975 east cells and 0 west cells back on their sides
   place: 911 nets across the sampling column get a pair of repeaters in a perimeter channel

Stopped there. Both variants were taken out of ``flow/place_rcu_top.tcl``.

Place 23: as place 20, on the new netlist
-----------------------------------------

Without the snapping (commit state of place 20 plus the moved repeater pass),
the placement that back end 7 took::

   place: 602 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -542.9   tns_ps -9974.1   instances 34675

The worst path runs from the queue's read pointer through the head
multiplexer to the result register and crosses the column four times (two
repeater pairs each way). About 235 of the queue's 1,695 registers sat at the
far end of the west middle channel (x = 40 to 140 um), pulled toward the step
unit, which writes the misses into the queue's ring. The next paths are
``result_ready`` to the read pointer and to the queue's clock gates.

Place 24: the queue's registers in a region
-------------------------------------------

The queue's named cells (its 1,695 registers and clock gates) went into an
inclusive region over the east middle channel and the middle half of the east
column channel, with the keep-out left on the outer quarters only::

   place: 1695 cells of the result queue in a region east of the column
   place: 3678 nets across the sampling column get a pair of repeaters in a perimeter channel
   place: nets across the column from u_queue north east side: 670
   place: nets across the column from u_queue south east side: 888

The queue's logic has no names left after synthesis, so it stayed west while
its registers were held east. Stopped there.

Place 25: the queue's registers and its own logic in the region
---------------------------------------------------------------

The region also took every cell whose inputs all come from the queue's
registers, from cells found so far or from the result ports (the head
multiplexer, the take and pop logic)::

   place: 2953 cells of the result queue (1695 with its name) in a region east of the column, after 2 rounds
   place: 1664 nets across the sampling column get a pair of repeaters in a perimeter channel
   place: nets across the column from other north west side: 768
   place: nets across the column from other south west side: 405

The ring's input multiplexers (miss or hit word) take the step unit's misses
from the west, so they stayed west and their outputs crossed to every ring
register. Stopped there; the region was not committed.

What follows
------------

The queue can only sit east as a whole if what enters it crosses once: a
register stage on the east side for the misses (an RTL change, which the
specification's loop budget has to allow), or a placement that takes the
ring's input multiplexers with the queue. Neither was tried in this round.
Back end 7 runs on place 23.
