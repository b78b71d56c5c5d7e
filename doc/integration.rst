Integration notes
=================

This page is for the team that places Dollarbird-RCU in the processor. The
block is one hard macro, ``rcu_top``, with four copies of the hardened bank
partition and one sampling partition inside. It comes in two revisions, with
the core clock at 1,040 ps and at 1,000 ps. The second is made from the first
by ECO rounds that keep the pins, outline, supply grid and clock tree. It is
delivered as GDS, an abstract LEF, Liberty views at SS, TT and FF, the final
Verilog netlist, SPEF for each corner and the SDC of both modes. ``make``
rebuilds all of them from the repository.

The RTL is frozen at commit 1810f52. On it every level is signed off at both revisions (see Sign-off status
below). Each figure on this page names the run that gave it.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - ``ray_valid``, ``ray_ready``, ``ray_data``
     - M4, M6
   * - east
     - ``result_valid``, ``result_ready``, ``result_data``
     - M4, M6
   * - south, under the east region
     - ``fill_*``, ``clk_fill``, ``rst_fill_n``
     - M5
   * - north, over the west region
     - ``clk``, ``rst_n``, ``scan_en``, and the scan ports of the chains
       that end in the west region
     - M5
   * - north, over the east region
     - the scan ports of the chains that end in the east region
     - M5

The bank rows reach the north and south edges of the die, so no pin sits over
them. Each scan port is placed over the region that holds the register or
partition pin it meets (``build/rcu_top/reports/scan_chains.txt`` lists the
chains). The ports take every second track of their layer, and none stands
within 0.1 um of the block's own supply straps at the edge: on the north and
south edges the bands 0.14 to 0.652 um from every multiple of 5.4 um
(counted from the die's west edge) are free of ports, and on the west and
east edges the bands 0.269 to 1.141 um from every multiple of 5.4 um
(counted from the die's south edge). The exact positions are in the hand-off
LEF and DEF.

Port budgets
------------

Each budget is the part of the period that the other side of a port may use,
counted from the mean clock arrival at the block's registers. For an input it
covers the neighbour's clock-to-output delay, wire and buffers up to the pin,
and for an output the wire, buffers and setup time from the pin to the
neighbour's register. The SDC measures the mean arrival while it is read and
takes the register nearest to it as the reference pin of every port delay. The
chip's clock must therefore reach the neighbouring registers at about the
block's mean insertion delay, which the Liberty view gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Load on outputs
   * - ``ray_valid``, ``ray_data``, ``ray_ready``
     - ``clk``
     - 40% (416 ps, 400 ps at 1,000 ps)
     - 40%
     - 4 fF
   * - ``result_ready``, ``result_valid``, ``result_data``
     - ``clk``
     - 50% (520 ps, 500 ps at 1,000 ps)
     - 50%
     - 8 fF
   * - ``fill_valid``, ``fill_first``, ``fill_data``, ``fill_ready``
     - ``clk_fill``
     - 560 ps
     - 560 ps
     - 4 fF
   * - ``scan_en``, ``scan_in[48:0]``, ``scan_out[48:0]``
     - ``clk``
     - 40%
     - 50%
     - 4 fF
   * - ``scan_in[51:49]``, ``scan_out[51:49]``
     - ``clk_fill``
     - 40% (500 ps)
     - 50% (625 ps)
     - 4 fF

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R``. The minimum delay is
0 on every port, so the block assumes that an input changes no earlier than
the clock edge at its registers, and the hold time of a neighbour's register
must be met by the chip's own wire after an output. In shift mode every port
has 40% of the 10 ns period on either side. The reset pins have no budget
against a clock (see below).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1,040 ps, or 1,000 ps in the second revision
     - 31.2 ps, or 30 ps
     - 8 ps
   * - ``clk_fill``
     - 1,250 ps in both revisions
     - 37.5 ps
     - 8 ps

Cell and net delays are derated by 5% each way for on-chip variation. The two
clocks are asynchronous, and every crossing inside the block is synchronized,
so the chip needs no phase or frequency relation between them. The
constraints bound each crossing at 1,000 ps and check no hold across it.

``rst_n`` and ``rst_fill_n`` are asynchronous and active low. Inside, each
goes to a two-flop synchronizer in both clock domains, and the wire from the
pin to those flops is bounded at 1,000 ps with no hold check, so the chip may
assert and release a reset at any time. The interface document (Dollarbird-RCU
interface, section Resets) describes what each reset does to traffic in
flight.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Held low for at least
     - After the fall
     - After release
   * - ``rst_n``
     - rays in flight, results, configuration, fence register, fill FIFO,
       loader and the indirection copies (the pool keeps its contents)
     - 8 cycles of ``clk`` and 8 of ``clk_fill``
     - ``ray_ready`` is low at the third rising ``clk`` edge and
       ``fill_ready`` at the third rising ``clk_fill`` edge, and both stay
       low, so neither stream transfers from that edge on. ``result_valid``
       is cleared by the third ``clk`` edge, and a result taken at it is
       whole.
     - ``ray_ready`` and ``fill_ready`` stay low while the indirection
       copies are cleared, at most 300 ``clk`` cycles (plus three
       ``clk_fill`` cycles for ``fill_ready``)
   * - ``rst_fill_n``
     - fill FIFO and loader
     - 8 cycles of ``clk`` and 8 of ``clk_fill``
     - ``fill_ready`` is low at the third rising ``clk_fill`` edge and
       stays low, so no beat is taken from that edge on
     - unless an indirection clear is running, ``fill_ready`` is high again
       from the third rising ``clk_fill`` edge, and the first beat can be
       taken at the fourth

The minimum length is 10 ns in both revisions, set by the eight ``clk_fill``
cycles. Asserting both resets together acts as ``rst_n``.

Scan
----

Scan shift runs both clocks at 10 ns with ``scan_en`` high. There is no
separate test-mode pin, and ``scan_en`` must be low in functional operation.
Between ``clk`` and ``clk_fill`` the shift constraints keep the functional
bound of 1,000 ps and drop the hold check, since every chain stays in one
clock domain and every scan flop takes its chain input while ``scan_en`` is
high, so the two clocks need no phase relation during shift.
The 52 chains are:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` bits
     - Chains
     - Clock
   * - 0 to 15
     - ``u_bank0`` to ``u_bank3``, four each
     - ``clk``
   * - 16 to 27
     - ``u_sample``
     - ``clk``
   * - 28 to 48
     - the top's own
     - ``clk``
   * - 49 to 51
     - the top's own
     - ``clk_fill``

A chain of bits 0 to 27 enters its partition at the partition's ``scan_in`` of
the same index and leaves from its ``scan_out``. The chains use ``SDFH``
flops, whose scan output is inverted, so a chain inverts the pattern once for
each flop. Each chain holds at most about 400 flops. In top back end 9 the
top's own chains hold 364 or 365 flops (``clk``) and 351 or 352
(``clk_fill``). The chain list with lengths and end points is written to
``build/<level>/reports/scan_chains.txt``, and a shift must run for the
longest chain of the three levels' lists.

To shift, hold ``scan_en`` high, run both clocks at 10 ns or slower and give
each chain its pattern on ``scan_in``, one bit a rising edge of the chain's
clock. The top's scan ports stand on the north edge over the region that holds
each chain's end, the west or the east one (see Pins and layers), so a chain
port is never driven across the die. The own scan flush (Own checks, section
Scan flush) shifts patterns through every chain of a netlist this way. It
covers shift only. Capture has no check of its own.

Supply pins and M7 tracks
-------------------------

The block routes on M1 to M7 and leaves M8 and above to the chip. The supply
pins ``VDD`` and ``VSS`` are the top's M7 straps, which run the full height of
the die. M7 tracks have a pitch of 0.064 um and are counted from the die's west
edge, track ``k`` centred 0.016 + 0.064 k um from it. Each strap is a single
minimum-width wire (0.032 um) on one track. A ``VDD`` and a ``VSS`` strap
stand on the neighbouring tracks ``3k`` and ``3k + 1``, and the pair repeats
every 48 tracks (3.072 um), starting on tracks 18 and 19. The chip connects
to them from M8. Inside, the partitions' supply pins are their own M6 straps,
which the top joins from M7.

Every track ``3k + 2`` belongs to the chip, which leaves it one M7 track in
three across the whole block, 0.192 um apart and the first 0.144 um from the
west edge. The block puts no shape on those tracks, whether signal, supply or
fill. Its own M7 signal wires use tracks ``3k`` and ``3k + 1`` only, because
the route stage keeps only those in the M7 track grid, and the finish stage
stops on any M7 signal wire found on a track ``3k + 2``. The straps are
minimum width and the clock nets stay on M4 to M6, so nothing of the block
forces a wider spacing onto the chip's tracks.

IR drop
-------

Static IR drop is budgeted at 2% per rail for the block. The top level's grid
takes 1.3% and each partition 0.7%, since a partition's drop adds to the
top's at its supply pins. The SRAM macros are counted at 1.6 mW per
``fakeram_256x128`` and 0.9 mW per ``fakeram_256x64``. The SRAM views are
typical-only abstracts, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - 1,040 ps
     - 1,000 ps
   * - ``rcu_bank``
     - 0.7%
     - 0.444% (bank sign-off 9)
     - 0.462% (bank 1,000 ps sign-off 5)
   * - ``rcu_sample``
     - 0.7%
     - 0.294% (sampling sign-off 9)
     - 0.306% (sampling 1,000 ps sign-off 4)
   * - ``rcu_top``
     - 1.3%
     - 0.874% on VDD, 1.035% on VSS (top sign-off 10)
     - 0.909% on VDD, 1.076% on VSS (top 1,000 ps sign-off 4)

Revisions
---------

The first revision runs ``clk`` at 1,040 ps and is built by the flow from
synthesis to GDS, the top with one closing round on its routed database
(``eco/rcu_top_close_1.tcl``: a strap pair in each channel's pin gap and 25
buffers). The second runs it at 1,000 ps and is made by ECO rounds on
the routed 1,040 ps databases, each level starting from its own signed-off
1,040 ps layout. A round may add or move at most 3% of a level's cells over
all its rounds. Everything else stays as it is, and the 1,000 ps sign-off
compares each level with its 1,040 ps database: ports, pins and their order,
outline, logic and clock tree must be equal. A separate check compares the
supply grid and the macros. For the chip the two revisions therefore have the
same pins, outline, supply grid and clock tree. They differ in the timing
views, and in the netlist and GDS by the swapped and resized cells.

The partitions have had one round each and the top two. Cells on the failing paths were swapped one
flavour faster (RVT to LVT, LVT to SLVT); in the partitions no cell was added
or moved and no wire changed. On the top the round also put a buffer beside
``u_bank2/scan_out[2]``, took two hold buffers off the ``result_ready`` paths
into the result queue and a second round swapped three cells of the path to ``scan_out[10]`` (148
swaps, 1 cell added, 2 removed, none moved over both rounds).

.. list-table:: Slack at SS (setup) and FF (hold). The figures of the bank
   and the top are estimates, because the bank's SRAM macros have only a
   typical Liberty view, derated by 10% at every corner.
   :header-rows: 1

   * - Level
     - 1,040 ps
     - 1,000 ps
   * - ``rcu_bank``
     - +12.6 ps setup at SS, +4.2 ps hold at FF (bank sign-off 9)
     - +4.6 ps, +4.3 ps, 76 cells swapped (bank 1,000 ps sign-off 5)
   * - ``rcu_sample``
     - +11.8 ps, +4.6 ps (sampling sign-off 9)
     - +5.2 ps, +4.6 ps, 273 cells swapped (sampling 1,000 ps sign-off 4)
   * - ``rcu_top``
     - +3.5 ps, +4.7 ps (top sign-off 10)
     - +5.0 ps, +0.4 ps, 148 cells swapped, 1 added, 2 removed (top
       1,000 ps sign-off 4)

In the top's 1,000 ps constraints only the core period, its setup uncertainty
and the budgets that follow the period change. ``clk_fill``, the fill ports'
560 ps and the whole shift mode stay as in the first revision.

Sign-off status
---------------

On the RTL of commit 1810f52 every level is signed off at 1,040 ps (bank
sign-off 9, sampling sign-off 9, top sign-off 10) and the partitions at
1,000 ps (bank 1,000 ps sign-off 5, sampling 1,000 ps sign-off 4), all
SIGNOFF PASS, and the top at 1,000 ps after two ECO rounds on its closed
layout (top 1,000 ps sign-off 4), SIGNOFF PASS: the block is signed off at
both revisions. The top's 1,040 ps layout is back end 16 after
one closing round on the routed database (``build/rcu_top/close/final``).
Flat timing of the three levels passes all four runs at 1,040 ps (setup
+2.2 ps at SS in ``func``, hold +4.2 ps at FF) and at 1,000 ps (+3.3 ps,
+4.2 ps). The scan flush passes on all
52 of the top's chains and the reset run passes on every netlist.

Every partition input that the top drives is held to no slew limit: the
partitions' timing views carry none on their inputs, and on top sign-off 9's
parasitics 276 of them were reached with more than 0.32 ns, up to 0.72 ns
(``wr_data[76]`` into all four banks). Flat timing, which sees the
partitions' own input buffers, passes them; a chip-level flat slew check
would list them.

Release 1.0 (commit 8fe0b41) is signed off at both revisions on the RTL
before the repairs of commit a3023f9, whose three faults at the ports it
has (``runs/repairs_build.rst``).

Hand-off files
--------------

The hand-off files of each level are built from its final database into
``build/handoff/<level>/``. They are rebuilt only when an input changes, such as
the database or the constraints, and with ``BACK_UPSTREAM=0`` the database is
taken as it stands. ``make handoff`` builds all three levels.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Built by
   * - ``<level>.gds``
     - layout, a copy of the final GDS
     - ``make handoff-<level>``
   * - ``<level>.lef``
     - abstract with the pins and a blockage over every layer in use
     - ``make handoff-<level>``
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - timing model at each corner
     - ``make handoff-<level>``
   * - ``<level>.v``
     - netlist without supplies, taps and fill
     - ``make handoff-<level>``
   * - ``<level>_pg.v``
     - netlist with ``VDD`` and ``VSS``, every cell included
     - ``make handoff-<level>``
   * - ``<level>_nominal.spef``
     - extracted parasitics, for every corner
     - ``make handoff-<level>``
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the functional and the scan shift mode
     - ``make handoff-<level>``

Each timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model gets the slow delays. The models are
timed with the functional constraints, without the driving cell on the clock
port and with ``scan_en`` left free, so they keep the chain arcs of shift mode.
The kit's extraction rules contain a single RC model, so one SPEF serves SS, TT
and FF. Sign-off extracts the same way.

The SDC files are the committed constraints with one line added near the top,
``set ::clock_tree_built 1``. The netlist has its clock tree, so the clocks are
propagated and the port budgets count from the mean clock arrival at the
block's registers, as in sign-off. The files source the sign-off tool's
clock-arrival helper and read only in OpenROAD or OpenSTA. The helper measures
the tree while the SDC is read, which is why the SPEF must be read first. The
build reads each mode's SDC with the SPEF on ``<level>.v`` at every corner and
fails on any warning or error, such as a port name that matches nothing.

For example, the bank's functional mode at TT is timed in OpenROAD, after the
kit's LEF and TT Liberty files are read, with::

   read_verilog build/handoff/rcu_bank/rcu_bank.v
   link_design rcu_bank
   read_spef build/handoff/rcu_bank/rcu_bank_nominal.spef
   read_sdc build/handoff/rcu_bank/rcu_bank.func.sdc
   report_worst_slack -max

The top's netlist instantiates ``rcu_bank`` and ``rcu_sample`` as cells, so
the top is timed with the partitions' abstracts and timing models of the same
corner.

Note that in the kit's SEQ Liberty the falling arc from ``CLK`` to ``GCLK`` of
the ICG cells has a ``when`` condition on ``ENA`` and ``SE``. With ``scan_en``
held high in shift mode, OpenSTA then times no path from or to a flop behind a
clock gate. Sign-off reads the SEQ files with that condition removed, and
shift-mode timing of the hand-off files must do the same.

The 1,000 ps revision's files are built the same way from each level's last
ECO round (``build/eco/<level>/final.odb``) into ``build/handoff_1000/<level>/``
by ``make handoff-1000-<level>``, with the same names. Its functional SDC is the
1,000 ps file with the 1,040 ps file that it sources written out in place, so it
stands alone. The top's timing models and checks read the partitions' 1,000 ps
models, which ``make eco-views-<partition>`` writes into ``build/eco/views/``
for the top's ECO round. ``make handoff`` builds both revisions of every level.
The two revisions share each level's stage stamp, so building one makes the
other build again.
