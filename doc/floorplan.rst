Floorplan and clocking
======================

The die is tiled by the partitions. The four bank partitions take the corners,
the sampling partition is a full-height column between the bank columns, and
the top's own logic lives only in channels of at most 12 um between them. The
figures on this page come from the placement runs recorded in ``runs/`` (bank
run 1, sampling run 1 and top run 1); they move a little with every netlist.

Partition sizes
---------------

Each size follows from the synthesized cell area, counted with the scan twins
of the flops, and the macros, at the starting utilization of the plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros (um2)
     - Cells (um2)
     - Target
     - Core (um)
     - Die (um)
   * - ``rcu_bank``
     - 6,320 (4 x 1,404 + 702)
     - about 890
     - 52%
     - 150.3 x 92.3
     - 152.5 x 96.7
   * - ``rcu_sample``
     - none
     - about 4,150
     - 58%
     - 35.9 x 200.9
     - 38.0 x 205.3
   * - ``rcu_top``
     - five partitions
     - about 4,600 in channels
     - channels of 11.7 um
     - 366.6 x 227.3
     - 366.6 x 228.4

The bank is sized by its macros. Its height is chosen so that the top comes
out at 1.6:1: the top is two bank widths plus the sampling column and two
channels wide, and two bank heights plus three channels high, so with the
bank's area fixed one equation gives the bank height (96.7 um) and the top is
366.6 x 228.4 um (1.605:1). The sampling column is as tall as both bank rows
and the channel between them (205.3 um), and its width follows from its area
at 58%. The plan's first estimate was a 390 x 244 um die; the real sizes are
smaller, because the bank partition has about a third of the planned cells.

Bank partition
--------------

The four ``fakeram_256x128`` stand in a row along the west (outer) edge in
two facing pairs, ``MY`` then ``R0``, so the pins of each x-parity bank face
one shared channel that also holds that bank's read mux. The
``fakeram_256x64`` stands between the pairs. Every macro has a 2 um keep-out.
The channels between facing macros have 14 um of rows, which is the shortest
row that still gets a tap. The logic fills the east strip, where all signal
pins sit on M4 and M6. In the top the copies are placed ``R0`` (north-west,
``u_bank0``), ``MY`` (north-east, ``u_bank1``), ``MX`` (south-west,
``u_bank2``) and ``R180`` (south-east, ``u_bank3``), so every copy's port edge
faces the sampling column and every copy's south end (in the bank's own frame)
faces a middle channel.

The pins are grouped by where their nets go in the top. Requests, write data,
clock, reset and scan take the first 16 um of the east edge from the south
end, where the request unit's nets arrive along the middle channel. The 74
response pins take a 6 um span near the north end, in a fixed order, and the
sampling column places its pins for that copy level with them in the same
order, so the responses cross the column channel as straight wires. In the
first top placements the pins were spread over the whole edge, and the column
channel then had to carry about 600 nets past every height (request and write
buses running up to their pins, responses jogging to the column's pins), about
as many as it has vertical tracks (top back end 5).

Sampling partition
------------------

The responses of ``u_bank0`` and ``u_bank2`` enter on the west edge and those
of ``u_bank1`` and ``u_bank3`` on the east edge, each level with its bank's
response pins. Each half combines its y pair, and the z interpolation sits in
the middle. The tag bus and the samples use the west end of the top's middle
channel, where the request and step units sit, and the hits the east end, where
the result queue sits.

Top channels
------------

The ray input, ray table, address unit, arbiter, request unit and step unit
sit in the west channels, where the ray bus arrives along the west middle
channel. The result queue sits in the east middle channel, between the
sampling column's hit pins and the result pins. It registers the step unit's
misses as they arrive and reports each pop to the ray input from a register,
so only those two register-to-register paths cross the column. Before that
change global placement split the queue across the column (its ring input
multiplexers followed the misses west), and ``result_ready`` had to reach the
ray input's admission count on the far side of the die in half a cycle
(-442.9 ps after the tree in top back end 7). The fill FIFO and the brick
loader sit in the south perimeter channel east of the column, beside the fill
pins, and the three pipeline registers that carry the write data to the banks
(in the arbiter, the address unit and the request unit) sit east with them, so
the write data crosses the column once, to the west banks. Requests to the
east banks cross the sampling column through the north or south perimeter
channel, since M7 runs north to south and nothing of the top can cross a
partition horizontally.

Placement estimates a net straight over the sampling column, but the top has
no horizontal layer there, so a net across it must go round through a
perimeter channel and along the column channel on the far side. Placed
freely, every unit straddled the column (752 nets across it in top place 14),
and the detours overflowed the column channels. The place stage therefore
gives every cell a side. Registers take the side of their unit, as above, and
every other cell the side of most of its neighbours. Every cell then starts
global placement on its side (a west cell that the initial placement put east
from its mirror image across the column), and a keep-out over the east column
channel and the west end of the east middle channel holds back the west's
overflow while global placement runs. Held on their sides by blockages, the
cells did not settle: global placement stalled at 32 to 45% overflow in every
attempt (top places 15 to 19). The fill path went east because, with it, the
west cells filled 68% of the free area of the west channels; without it they
fill 65%. The result queue needs one more step. Global placement left the
distance bits of its ring west (275 registers in top place 26), so after it
the queue's registers, and every cell whose inputs come only from the queue or
from pins east of the column, move to the middle half of the east column
channel, beside the hit pins (the east middle channel is full with the rest
of the queue). Every buffer is then taken out and the nets are buffered again
from the cells' new places, since those that timing-driven placement had put
on the queue's nets stay behind otherwise. In top place 32 that left 567 nets
across the column against 767, -284.0 ps against -365.7 ps, and 800 congested
gcells in a global route of the placed database against 1,754. The stretches of the north and south perimeter channels right
above and below the column carry every net between west and east on the
horizontal layers, so they hold no cells at any stage (soft blockages, which
keep the rows' tap cells).

Every net that still has sinks on both sides of the column gets a pair of
repeaters in the perimeter channel nearest its driver, one at each edge of
the column, and the pair drives the far side. Each piece of such a net then
has its pins on one side, so the global router cannot take it over the
column. The wire between the two repeaters is marked don't-touch, so that
repair can neither buffer it nor remove the pair. Repair and legalization
make new nets across the column, so the pass runs again after timing repair.
Clock nets get no repeaters, since the clock tree stage builds them. The global router also treats a partition as blocking every layer up
to its top routing layer, M7 included, although the abstracts block only M1
to M6, so the top is routed globally up to M8 at no capacity there, and the
detailed router stops at M7.

Budgets
-------

Every partition port is registered on the partition side. The partition
constraints put 70% of the period (728 ps) outside the partition on every
port, so a register-to-port or port-to-register path inside the partition has
312 ps. A hop from one partition's output register to another's input
register then leaves the top about 416 ps for the channel wire and its
buffers, which covers the longest hop of about 300 um. The top's own ports
follow the requirements: 40% outside on the ray stream, 50% on the result
stream and 560 ps on the fill stream, each counted from the mean clock
arrival at the registers.

Clocking
--------

``clk`` (1,040 ps) and ``clk_fill`` (1,250 ps) are asynchronous. Each level
builds its own clock tree, and every SRAM clock pin is a sink of the same tree
as the registers, sized and balanced with them, so a macro is clocked close
to the registers that feed it. The top balances its own registers against the
partitions' insertion delay as their timing views give it. Clock gates are
``ICGx1`` cells behind ``rcu_clock_gate`` with ``SE`` on ``scan_en``. The ray
table's entries, the FIFO's entries and the voxel write data are gated.

At the top a gate's registers are spread along a channel, so the clock tree
stage clones every top-level gate for each group of at most 16 of its
registers within 20 um (half perimeter), before the tree is built, and sizes
each clone for its group (``ICGx1`` up to five registers, ``ICGx2`` up to
eleven, ``ICGx3`` above). The clones share the gate's enable and ``SE`` nets,
and each drives its group directly, without a tree.

The tree builder takes a clock gate for a macro, clusters macro sinks in
fours over hundreds of um, and balances them on a tree of their own against
the registers. With the clones as macro sinks that tree came out 1.1 to 1.5 ns
deep. So while the tree is built, each gate's clock pin is stood in for by a
flop at the gate's place, which the builder clusters with the registers, and
the gate takes the flop's place on the tree afterwards. A gated register is
then clocked one gate delay after its leaf buffer, so the ungated registers of
each leaf get a buffer of their own between them and the leaf. The top's
buffers stand 90 um apart, since at 30 um the register tree was ten levels
and 730 ps deep.

The builder's balance of this tree is coarse: by region the registers' mean
latency ran from 414 to 586 ps. After the tree, each leaf whose registers are
early on the mean gets a chain of ``BUFx2`` ahead of it, up to the 90th
percentile of the leaves. The partitions' clock pins stay on the builder's
macro tree, which places them ahead of the top's registers by about the
insertion delay that their timing views give.

Power grid
----------

The partitions have M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and
their supply pins on the M6 straps. The top adds M7 straps, which are
minimum-width wires on M7 tracks ``3k`` and ``3k + 1`` counted from the die's
west edge, so track ``3k + 2`` stays free for the chip's own buses. The IR
budget is 1.3% for the top's grid and 0.7% for each partition.
