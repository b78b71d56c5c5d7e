Floorplan and clocking
======================

The die holds two rows of bank partitions with the sampling partition between
them. The south row stands on the die's south edge and the north row under its
north edge, two copies to a row, and the sampling partition is a bar as wide as
a row. The top's own logic sits in two regions at the ends of the rows: the ray
loop in the west region beside the ray pins, and the fill path and the result
queue in the east region beside the fill and result pins. A channel of about
11.7 um runs between the bar and each row and carries that row's requests,
write data and scan. Unless another run is named, the figures on this page come
from bank place 2, sampling place 2 and top place 34.

Partition sizes
---------------

Each size follows from the synthesized cell area, counted with the scan twins
of the flops, and the macros, at the plan's starting utilization.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros (um2)
     - Cells (um2)
     - Target
     - Core (um)
     - Die (um)
   * - ``rcu_bank``
     - 6,320.2 (4 x 1,404.5 + 702.2)
     - 887.5
     - 52%
     - 157.680 x 88.020
     - 159.840 x 92.340
   * - ``rcu_sample``
     - none
     - 4,147.3
     - 58%
     - 317.544 x 22.680
     - 319.704 x 27.000
   * - ``rcu_top``
     - five partitions
     - 5,284.4
     - regions at most 60%
     - 376.272 x 235.170
     - 376.272 x 235.170

The bank is as low as its macros allow. The voxel macros stand the full
height of the core, 84 um with a 2 um keep-out above and below, so the core is
88.020 um high (326 rows of 0.27 um). At 52% the cells and macros need 13,861
um2, which over that height is 157.48 um, rounded up to 157.680 um on the
macro grid of 0.432 um. The die adds 1.08 um at each side and 2.16 um at
the top and bottom. Starting utilization is 51.9%, and 53.0% once placed (WNS
+0.4 ps at placement). A low bank leaves the top's regions the most width for
a given aspect ratio.

The bar is as wide as a bank row, two banks and the 0.024 um between them, so
its die is 319.704 um wide and its core 317.544 um. At 58%, 4,147.3 um2 of
cells over that width need a core 22.52 um high, 22.680 um in whole rows, and
the die is 27.000 um high. Starting utilization is 57.6%, and 58.9% once placed
(WNS +1.4 ps).

The top is built from those outlines. The south row stands at y = 0, and the
bar above it leaves a channel aimed at 11.7 um, 0.3 um under the limit, since
the rounding below can add up to 0.27 um. The bar's M4 and M6 pins are on
tracks that repeat every 0.192 um, so the bar starts on a multiple of 0.192 um,
at 104.064 um. The die's height is the sum up to the north row's top edge,
104.064 + 27.000 + 11.7 + 92.340 = 235.104 um, rounded up to whole rows at
235.170 um. The channels are then 11.724 um (south) and 11.766 um (north). The
width follows from the aspect ratio, 1.6 x 235.170 = 376.272 um. The rows take
319.704 um of it, and the other 56.568 um is split between the regions in
proportion to the cell area that top place 32 placed in each (3,446 and 2,285
um2). The west region is 33.984 um wide and the east region 22.584 um, and each
is at 43% of its rows against a limit of 60%.

The plan's first estimate was a 390 x 244 um die. The outline is smaller
because the bank partition has about a third of the planned cells.

Bank partition
--------------

The four ``fakeram_256x128`` stand in a row along the west edge in two facing
pairs, ``MY`` then ``R0``, so the pins of each x-parity bank face one shared
channel that also holds that bank's read mux. The ``fakeram_256x64`` stands
between the pairs. Every macro has a 2 um keep-out. The channels between
facing macros have 14 um of rows, which is the shortest row that still gets a
tap. The logic fills the strip east of the macros, about 14.6 um wide.

Every signal pin is on the south edge, on every M5 track (0.048 um), in one
group of 288 pins that starts 1.5 um from the east end and runs 15.8 um west,
so the whole group stands under the logic east of the macros. With a pin on
every second track the group ran 29.7 um, the responses reached under the last
macro, and a response register missed its output budget by 65.5 ps in the
global route of the bank's first back end on this floorplan. The floorplan
stage writes each response pin's distance from the east edge to a file, and
the sampling partition places its own pins from it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - From the east end (um)
   * - requests
     - 63
     - 1.5 to 4.5
   * - write port
     - 140
     - 4.5 to 11.2
   * - clock, reset and scan
     - 11
     - 11.3 to 11.7
   * - responses, in a fixed order
     - 74
     - 12.3 to 15.8

In the top the copies are placed ``R0`` (north-west, ``u_bank0``), ``MY``
(north-east, ``u_bank1``), ``MX`` (south-west, ``u_bank2``) and ``R180``
(south-east, ``u_bank3``). Every copy's south edge then faces the bar, and its
pin group sits by the middle of its row, where the two copies meet. The copies
of a row stand 0.024 um apart. The bank is a whole number of M5 pitches wide
(0.048 um), so a west copy that starts on a multiple of 0.048 um and an east
copy that starts 0.024 um after one both have their M5 pins on the top's M5
tracks.

Sampling partition
------------------

The bar's response pins stand opposite the banks' own, on M5. The north edge
takes those of ``u_bank0`` and ``u_bank1``, and the south edge those of
``u_bank2`` and ``u_bank3``. The bar's west end lines up with the rows', so a
bank pin d um from its copy's east edge faces the bar at 159.840 - d um for
the west copies and at 159.864 + d um for the east copies, and each response
crosses its channel as a straight M5 wire. The tag bus, the samples, clock,
reset and scan use the bar's west end, on M4 and M6, toward the step unit in
the west region. The hits use its east end, toward the result queue.

Top regions and channels
------------------------

The west region holds the ray input, ray table, arbiter, address unit, request
unit and step unit, beside the ray pins on the west edge. The east region holds
the fill FIFO, the brick loader, the write data registers and the result queue,
beside the result pins on the east edge and the fill pins on the south edge
under it. Clock, reset and scan enter on the north edge over the west region.
The result queue registers the step unit's misses as they arrive and reports
each pop to the ray input from a register.

The requirements limit the top's channels to 12 um. We read the limit as one on
channels, that is on every gap between two hardened blocks and on every other
gap between a hardened block and the die edge. The west and east regions are
not channels. They hold the top's logic and are sized for it, and the floorplan
check measures every gap but theirs. They exist because the top's logic came
out at twice its planned size: 28,557 cells at synthesis against 14,000
planned (CI run of 564739c), 4,650 um2 in the synthesis that top place 34 uses
and 5,731 um2 once placed (top place 32). The east logic alone, 2,285 um2,
would fill a 12 um channel along the east edge (about 12 x 233 um) to about
82%, against 60%. An outline of 1.6:1 around rows 319.7 um wide also leaves
56.6 um of width at the die's ends, whatever is put there. The first
floorplan kept the logic in channels and did not route (see below).

The rows stand flush with the north and south die edges and the two copies of
a row abut, so the only channels are the two beside the bar. The top has no
horizontal routing layer over a partition, since M7 runs north to south and M8
belongs to the chip, so each channel is its row's only way from west to east.
The north channel carries the requests of ``u_bank0`` and ``u_bank1`` with
their scan, scan enable, reset and clock east from the west region, and the
write port to both banks west from the east region. The south channel carries
the same for ``u_bank2`` and ``u_bank3``, and the step unit's 37 miss bits
(valid, tag, count and t) east to the result queue. Responses cross the
channels straight to the bar. Placement keeps its cells out of the channels
with soft blockages, so that repair can still put repeaters there.

In top place 34 (WNS +2.6 ps at placement) the west region holds 3,430 um2 of
cells, 43% of its area, and the east region 1,815 um2, 34%. The write port's
registers in the arbiter, the address unit and the request unit went east with
the fill path. The channels hold 29 um2 (north) and 109 um2 (south) of cells,
and the south channel's include 131 registers, most of them of the arbiter's,
address unit's and request unit's issue stages.

The global router treats a partition as blocking every layer up to its top
routing layer, M7 included, although the abstracts block only M1 to M6. The
top is therefore routed globally up to M8 at no capacity there, and the
detailed router stops at M7.

Track budget
~~~~~~~~~~~~

A net along a channel runs on M2, M4 or M6, the horizontal layers under M7,
and must pass every strap of the power grid on its way. The tracks of each
layer between the bar and the row, and those the grid takes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks, north and south
     - Taken by the grid
     - Left
   * - M2
     - 7 tracks a row of 0.27
     - 304, 303
     - 43, 43
     - 261, 260
   * - M4
     - 0.048
     - 244, 243
     - 81, 81
     - 163, 162
   * - M6
     - 0.064
     - 182, 182
     - 27, 35
     - 155, 147

The M2 rails take one track a row. At each M5 strap (a VDD and VSS pair every
5.4 um) the grid drops a via stack to every M2 rail of the strap's net, and the
stack's 0.024 um M4 pad takes the two M4 tracks nearest the rail. A wire along
the channel meets such a strap every 5.4 um, so those tracks are lost for its
whole length. The M6 straps are 0.288 um wide, a pair every 5.4 um, and with
the 0.072 um spacing of wide metal each pair takes about 13 tracks. The channel's rows hold only tap cells,
repeaters and a few registers (under 3% of their area in top place 34), so M2
carries nets along the channel as M4 and M6 do, on the tracks that its rails
leave: about 577 tracks in the north channel and 569 in the south. A clock net
keeps its non-default rule, whose double spacing takes a further track on each
side, and the table deducts two tracks for it.

Each net of a bank pin is counted over its stretch from its region to its
farthest pin in that channel. Synthesis shares most of a row's request bus
between the row's two banks (71 nets for their 126 request pins, one of them
a constant), and the write port between all four (141 nets for a row's 280
pins, the write enable being each bank's own). The channel is cut into five
stretches at the two pin groups, and the table gives the widest cross-section
of each. It is printed by ``scripts/channel_budget.tcl`` (``openroad -exit
scripts/channel_budget.tcl`` from the repository's root, with ``DB`` naming
another database than the top's power grid stage) from the power grid
database of top place 34.

.. list-table::
   :header-rows: 1

   * - Stretch
     - x (um)
     - Nets
     - Requests, write port, scan and control, misses
     - Tracks left on M2, M4 and M6
     - Share
   * - north, west region to ``u_bank0``'s pins
     - 34.0 to 182.1
     - 90
     - 71, 0, 19, 0
     - 577
     - 16%
   * - north, over ``u_bank0``'s pins
     - 182.1 to 192.3
     - 222
     - 71, 140, 11, 0
     - 577
     - 38%
   * - north, between the two pin groups
     - 192.3 to 195.4
     - 214
     - 63, 140, 11, 0
     - 577
     - 37%
   * - north, over ``u_bank1``'s pins
     - 195.4 to 205.6
     - 213
     - 62, 140, 11, 0
     - 577
     - 37%
   * - north, ``u_bank1``'s pins to the east region
     - 205.6 to 353.7
     - 141
     - 0, 141, 0, 0
     - 579
     - 24%
   * - south, west region to ``u_bank2``'s pins
     - 34.0 to 182.1
     - 127
     - 71, 0, 19, 37
     - 567
     - 22%
   * - south, over ``u_bank2``'s pins
     - 182.1 to 192.3
     - 259
     - 71, 140, 11, 37
     - 568
     - 46%
   * - south, between the two pin groups
     - 192.3 to 195.4
     - 250
     - 62, 140, 11, 37
     - 567
     - 44%
   * - south, over ``u_bank3``'s pins
     - 195.4 to 205.6
     - 249
     - 61, 140, 11, 37
     - 568
     - 44%
   * - south, ``u_bank3``'s pins to the east region
     - 205.6 to 353.7
     - 178
     - 0, 141, 0, 37
     - 570
     - 31%

The rule of the plan is that a stretch may use about 60% of the tracks left
after the power grid and the repeaters' vias, and that above it a row's request
and write buses are merged into one. Over and between the pin groups both
buses of a row run side by side, because the requests go on to the east copy
and the write port on to the west copy, and the south channel also carries the
misses. That is the busiest place, at 46% of the tracks, so the buses stay
apart. On M4 and M6 alone the same stretches would be at 67% to 84%.

The global route is read the same way, by stretch, with
``scripts/channel_usage.tcl``, which counts the global-route guides on M2, M4
and M6 across each stretch. In the probe of top place 34 the router left no
overflow and put at most 272 nets across the north channel and 366 across the
south one, both over the pin groups (M2 158, M4 159 and M6 49 over
``u_bank3``'s pins). The extra nets against the table are the channel's own
cells and the local wiring of the registers that repair moved there. M4 is
then nearly full where it meets the pins of ``u_bank3``, so that stretch is
the one to read first in a congested run.

The first floorplan
~~~~~~~~~~~~~~~~~~~

The first floorplan put the sampling partition in a full-height column between
two columns of banks and kept the top's logic in channels of at most 12 um. It
did not route at the top. Top sign-off 3, on top back end 8 (place 32), gave
4,077 global-route overflow, 22,515 router violations, -1,526.7 ps setup and
-539.2 ps hold. The logic, at twice its planned size, filled the channels, and
the column stood across the west-to-east data flow. Every net between the two
sides had to go round it through the channels above and below it, since the
top has no horizontal layer over a partition. The records titled rcu_top
placement (runs 1 to 32) and rcu_top back end (Back end 8 and Top sign-off 3)
have the history.

Budgets
-------

Every partition port is registered on the partition side. The partition
constraints put 70% of the period (728 ps) outside the partition on every
port, so a register-to-port or port-to-register path inside the partition has
312 ps. A hop from one partition's output register to another's input
register then leaves the top about 416 ps for the wire and its buffers, far
more than the straight hop from a bank to the bar needs. A path between one
of the top's registers and a partition's port has the whole 728 ps outside
the partition, for up to about 200 um of wire from a region to the far copy
of a row. The top's own ports follow the requirements: 40% outside
on the ray stream, 50% on the result stream and 560 ps on the fill stream,
each counted from the mean clock arrival at the registers.

Clocking
--------

``clk`` (1,040 ps) and ``clk_fill`` (1,250 ps) are asynchronous. Each level
builds its own clock tree, and every SRAM clock pin is a sink of the same tree
as the registers, sized and balanced with them, so a macro is clocked close
to the registers that feed it. The top balances its own registers against the
partitions' insertion delay as their timing views give it. Clock gates are
``ICGx1`` cells behind ``rcu_clock_gate`` with ``SE`` on ``scan_en``. The ray
table's entries, the FIFO's entries and the voxel write data are gated.

At the top a gate's registers are spread through a region, so the clock tree
stage clones every top-level gate for each group of at most 16 of its
registers within 20 um (half perimeter), before the tree is built, and sizes
each clone for its group (``ICGx1`` up to five registers, ``ICGx2`` up to
eleven, ``ICGx3`` above). The clones share the gate's enable and ``SE`` nets,
and each drives its group directly, without a tree.

The tree builder takes a clock gate for a macro, clusters macro sinks in
fours over hundreds of um, and balances them on a tree of their own against
the registers. With the clones as macro sinks that tree came out 1.1 to 1.5 ns
deep (top back end 2). So while the tree is built, each gate's clock pin is
stood in for by a flop at the gate's place, which the builder clusters with
the registers, and the gate takes the flop's place on the tree afterwards. A
gated register is then clocked one gate delay after its leaf buffer, so the
ungated registers of each leaf get a buffer of their own between them and the
leaf. The top's buffers stand 90 um apart, since at 30 um the register tree
was ten levels and 730 ps deep (top back end 3).

The partitions block M1 to M6 and the clock's non-default rule keeps clock
wires on M4 to M6, so a clock wire can go from one area of the top to another
only through a region or a channel. A tree built over the whole die ignores
that: in top back end 11 the builder's root landed in the south channel and
its feed came through the north channel, global routing took that wire round
the sampling partition (61 fF, 322 ps on one stage), and the registers' mean
latency came out at 955 ps on the global route against the 651 ps that the
tree stage had balanced on placement estimates (setup -231.5 ps at the banks'
scan inputs after the route stage's repair). So the top's ``clk`` has a trunk
(``flow/clock_trunk.tcl``): its sinks are split by area (west region, north
channel, south channel, east region), each area gets a tap buffer and a tree
of its own that stays inside the area, and the taps are fed from a hub in the
west region by chains of ``BUFx12`` every 60 um laid along paths that a
router can follow (down the west region, along a channel, then into the east
region). Each partition's clock pin gets a buffer of its own beside it, fed
from the chain of its area. ``clk_fill`` stays in the east region and has its
own tree.

After the trees are built, each tap whose registers are early on the latest
tap's mean gets a chain of ``BUFx2`` ahead of it; a partition's tap counts the
arrival at its pin plus the insertion delay that its timing view gives. Then
each leaf whose registers are early on the mean gets a chain of ``BUFx2``
ahead of it, up to the 90th percentile of the leaves. Both steps balance at
SS on placement estimates. The delay buffers scale with the corner and the
trunk's wires do not, so at FF the west region's registers (behind ten delay
buffers) come out about 40 ps ahead of the east region's (top back end 12 on
its global route: 397 against 437 ps mean at FF, 757 against 767 ps at SS),
which hold repair takes up.

Clock nets keep the tree's non-default rules and are routed on M4 to M6 at
every level, since the doubled spacing does not fit between two of the chip's
M7 tracks. In top back end 8 the top's clock nets were routed on default rules
together with the signal nets, took the same detours, and caused the hold
misses of top sign-off 3.

Power grid
----------

The partitions have M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and
their supply pins on the M6 straps. The top has the same grid in its own rows
and adds M7 straps, which are minimum-width wires on M7 tracks ``3k`` and
``3k + 1`` counted from the die's west edge, so track ``3k + 2`` stays free
for the chip's own buses. In the channels the grid takes about a third of the
M4 tracks and 15 to 20% of the M6 tracks (see Track budget). The IR budget is
1.3% for the top's grid and 0.7% for each partition.

Over the pin stretches the top has no M5 straps. Where a channel meets the
bank rows and the bar, from 0.5 um west of the first bank pin to 0.5 um east
of the last (177.532 to 210.140 um in both channels), every M5 track carries a
partition pin, and each response crosses the channel straight on M5. A strap
there would end on the partitions' edges on the tracks of the pins under it.
In top back end 9 the router's violations at the pin groups stood at the
straps' x (178.6, 184.0, 189.4 and 200.2 um, in its second pass), and its last
few dozen violations did not clear in 50 more passes. So the top's placement
stage takes those straps and their vias off (12 straps in each channel, with
the VSS strap that ran through the gap between the copies of a row). The
channel's soft blockage keeps global placement out of them, and a hard
blockage is not used: the rows' taps stand inside it, and placement's checks
stop on them (``DPL-0033``) (``flow/place_rcu_top.tcl``). Repair still put
cells there, 259 of them in the south channel's stretch on top back end 16,
among them clock trunk buffers, 35 flops and 10 clock gates, and with the
M2 rails fed only from the straps on either side (at 173.0 to 173.4 um and
210.8 to 211.2 um), 32 um apart, the drop under the stretch reached 1.73%
(top sign-off 9). The pins leave one gap in the middle of each stretch,
3.05 um wide (192.312 to 195.360 um), where the two banks of a row meet, and
the top's closing round at 1,040 ps (``eco/rcu_top_close_1.tcl``) puts the
grid's strap pair back there with its vias (VSS at 194.640 um), so the rails'
unfed length is halved; the worst drop is then 1.035% on VSS, at the west
edge (top sign-off 10).

The same probe found the top's own ports standing on or beside the straps'
ends at the die's edges (scan ports on the north edge, fill ports on the
south edge), and the rays' pins in one 3 um group on every M4 track at the
west edge, across the via stacks of an M5 pair 0.24 um inside it. So the pin
placer leaves the straps' bands out on every edge (0.1 um each side of the M5
pairs on the north and south edges and of the M6 pairs on the west and east
edges) and takes every second track, the scan stage keeps its ports two
tracks clear of the M5 straps, the M5 pair within 1 um of the west edge is
taken off with its vias, and the placement stage stops if a port lies within
0.1 um of a strap of its layer.

The bank rows' inner edges (92.340 um and 142.830 um) lie on row boundaries,
and the rail on each ran the whole width of the die, half of it inside the
banks: these were top sign-off 4's M2 shorts of VSS with ``u_bank2`` and
``u_bank3`` and of VDD with ``u_bank0`` and ``u_bank1``, and its lvs short of
VDD into the north banks. The placement stage takes that rail, and the vias
that land on it, off over the banks' span, rebuilds its pieces in the two
regions from the rail of the same net two rows into the banks' span (which
the grid already made in region pieces), and keeps the channel row beside
the bank empty, without taps or end caps, under a hard blockage. Likewise
the regions' bottom row, whose VSS rail lies on the die's south edge with no
via to a strap, is kept empty. Placement stops unless VDD and VSS are each
in one piece.
