rcu_top placement, runs 6 to 8: the perimeter channels over the column
======================================================================

Place 5 left 17,958 overflow after ten congestion iterations. Its picture
showed the fill FIFO and part of the ray table sitting in the north and south
perimeter channels right above and below the sampling column, the only place
where a net can cross from west to east on a horizontal layer. The fill pins
were spread over the whole south edge, and the fill seeds were centred on the
column. Counting the cells of each unit by region in place 5's database gave
332 um2 of the fill FIFO and 135 um2 of the ray table over or east of the
column.

Place 6 changes three things:

- The fill stream's pins take the south edge west of the column only, and the
  fill unit is seeded in the south-west channel.
- Soft blockages cover the perimeter channels above and below the column for
  the whole flow, so those stretches keep every track for the crossing nets
  (hard blockages failed ``check_placement`` on the 84 tap cells in their rows).
- ``cross_repeaters`` leaves clock nets alone. In place 5 it had put a pair on
  the ``clk`` port net itself, so the clock tree of back end 2 was built from
  two ``BUFx4`` in a perimeter channel for the west half of the die
  (``cross_net_104_far`` with 1,641 gate sinks), and on the outputs of 72
  clock gates.

Place 7 also raised the top's placement density from 0.6 to 0.66 and
extended the global-placement keep-out over the first 40 um east of the
column in the perimeter channels. That gave more nets across the column
(803 against 650), so both were taken back.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets across the column at the first pass
     - WNS at placement (ps)
     - TNS (ps)
   * - place 5
     - 639
     - -109.9
     - -2,323.3
   * - place 6
     - 650
     - -95.0
     - -1,973.0
   * - place 7 (density 0.66, wider keep-out)
     - 803
     - not read (run dropped)
     -

Global route probe of place 6 (ten congestion iterations, M8 spare layer):

::

    M2   502256  206405  41.10%   3 / 0 /  778
    M4   524710  189108  36.04%   4 / 0 / 1207
    M6   319089   70584  22.12%   4 / 0 / 9667
    Total                         14 / 13 / 12791

Read by location, 9,259 of the 12,791 lie on horizontal edges over the column
(capacity 0), and only 14 in the perimeter channels over it, so the crossing
capacity was not the limit. The nets over the column were of two kinds: the
gated clock nets, which the probe routes before the tree is built, and nets
that repair had made after the repeaters were placed. For example ``net22005``
is driven by a repair buffer at x = 134.6 um and reaches cells at x = 202.5
um, and repair had taken the far repeater of ``cross_net_410`` out and put a
buffer 88 um up the west column channel in its place.

Place 8 therefore marks the wire between each pair don't-touch, so that repair
can neither buffer it nor remove the pair, and runs the repeater pass again
after timing repair. Setting don't-touch on the repeaters themselves stopped
``repair_design`` (RSZ-3006, no buffer may be put before a don't-touch load),
and the second pass must skip the pairs' own wires (ODB-0372).

Place 8 (scratch) found 40 more crossing nets at the second pass, and showed
what the straddling costs once every crossing is explicit: one path of the
result queue, from its head pointer to its result register, crossed four times
(-481.2 ps). Two ways to keep units on their own side were tried and dropped:

- Moving every cell to the side that its unit or its neighbours vote for
  (registers by unit, the queue east, the rest by four passes of weighted
  votes over nets of up to 24 pins), as the mirror image across the die's
  centre line, then legalizing (place 9, scratch): 3,438 cells (874 um2)
  moved, legalized HPWL rose from 550,458 to 571,585 um, and 1,927 nets
  crossed the column at the first pass; repair then started at -1,178 ps.
- Holding the result queue's registers at their seeds through global
  placement (place 11, scratch): 2,570 nets crossed at the first pass;
  stopped.

Place 10 is place 6 with the second pass, and is the database of top back
end 4:

.. list-table::
   :header-rows: 1

   * - Run
     - Crossings, first pass
     - Second pass
     - WNS (ps)
     - TNS (ps)
   * - place 8 (don't-touch wires, scratch)
     - 650
     - 40
     - -481.2
     - not read
   * - place 10
     - 650
     - 73
     - -603.3
     - -17,100.6

Every path under -370 ps in place 10 is in the result queue (``result_ready``
or ``u_queue.read_point`` to the ring's head mux and result register), so the
queue's placement is the next timing item.

Global route probes of place 10 (ten congestion iterations, before the clock
tree), by layer adjustment on M2 to M7:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Overflow
     - On M6
     - Setup on route parasitics (ps)
   * - 0.25
     - 11,155
     - not read
     - -686.3
   * - 0.15
     - 4,275
     - 3,209
     - -631.4
   * - 0.10
     - 3,001
     - 2,387
     - -545.0

At 0.25, 5,521 of the overflow lay on horizontal edges over the column and
2,218 over the west banks, both at zero capacity, with 448 on vertical edges
of the west column channel. The nets over the column were channel wires whose
far repeater repair had moved up the west column channel, and write-data nets
to the west banks, so the router traded the vertical shortage of the west
column channel (both west banks' write data and request buses beside the ray
loop's logic) for detours over the column. At 0.10, 1,102 of the 3,001 are on
gated clock nets, which the tree stage replaces. The route stage of the top
now uses 0.10.

Place 12 seeds the result queue west (north-west and west middle channels),
beside the step unit that writes all 18 entries of its ring from one bus, and
only the result register (``result_word``, ``result_valid``) east at the result
pins; nothing is held through global placement. After global placement most of
the queue still sat east (920 registers in the east middle channel, 775 in the
north channel), but the straddle was gone from the worst paths:

.. list-table::
   :header-rows: 1

   * - Run
     - Crossings, first and second pass
     - WNS (ps)
     - TNS (ps)
     - Worst paths
   * - place 10
     - 650 + 73
     - -603.3
     - -17,100.6
     - result queue, head pointer to result register
   * - place 12
     - 608 + 58
     - -253.4
     - -6,925.8
     - step unit, ``length_step`` to ``move_delta``

Place 12 ran in a scratch folder with a copy of the flow that differed only
in these seeds, which the flow now has.
