Own checks
==========

These checks cover what sign-off does not measure: a scan flush through
every chain, a four-state reset run, flat timing across the three levels and
the plan targets of the floorplan. Each is driven by make, prints one line per
finding that starts with its own name, and fails when it cannot run. A missing
tool, database, report or report section, a line it cannot parse, a crash and
a time-out all count as failures. ``make own-checks`` runs them all, flat
timing once for each revision, and counts the failures. The scratch files go
to ``build/scratch_checks/``.

Each check has a selftest that must see it fail on a broken input, and
``make own-checks-selftest`` runs them all.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails when
   * - ``scan-flush``
     - each level's latest stitched database and its chain report
     - a chain does not show the pattern at its far end after its length
   * - ``reset-xcheck``
     - the RTL, then each level's latest database
     - a control output is unknown after reset, or data is unknown while its
       valid is high
   * - ``flat-timing``, ``flat-timing-1000``
     - every level's netlist and parasitics, the top's SDC, for the 1,040 ps
       and the 1,000 ps revision
     - setup or hold slack is negative at SS or FF, in func or shift, or a
       register behind a clock gate is not timed
   * - ``check-targets``
     - every level's placed and latest database
     - a target of the plan listed below is missed

.. list-table::
   :header-rows: 1

   * - Selftest
     - Broken input
   * - ``scan-flush-selftest``
     - the bank netlist with the ``SE`` pin of one scan flop tied low
   * - ``reset-xcheck-selftest``
     - a copy of the bank RTL whose ``rsp_valid`` is not reset
   * - ``flat-timing-selftest``
     - the top's func constraints with ``clk`` at 700 ps
   * - ``flat-timing-gates-selftest``
     - the SS shift run with the kit's SEQ Liberty as installed
   * - ``check-targets-selftest``
     - the top database with a signal wire on M7 track 302, an M6 to M7
       via on track 305 and a router's patch from track 306 to track 308

Databases
---------

A check takes the most advanced database of a level, in the order
``final``, ``route``, ``cts``, ``scan`` and ``place``, and prints which one it
used. The scan flush needs stitched chains, so it starts at ``scan``. The
back end may rerun an early stage while the later databases stand, so a
database that is older than an earlier stage's is passed over with a note.
Only when every database is overtaken like this is the most advanced one
taken, again with a note.

Scan flush
----------

``scripts/scan_flush.py LEVEL`` writes the level's netlist from its database
in OpenROAD and traces every chain from ``scan_in[i]`` to ``scan_out[i]``
through buffers and inverters (``scripts/scan_flush.tcl``). The traced length
must equal the one in ``reports/scan_chains.txt``. At the top, a chain that
enters a partition continues at the partition's ``scan_out`` of the same
index, and the partition's own traced chain is counted in, so the top's run
simulates the partitions' netlists too.

The bench (``tb/scan_flush_tb.v``) shifts with ``scan_en`` high and both
clocks at 10 ns. It drives ``0011`` repeated for the longest chain plus 16
cycles, and then a single one in zeros, which catches a chain that is off by
a multiple of four. At every cycle after the chain's length, ``scan_out`` must
equal the input of that many cycles before, inverted once for every ``SDFH``
stage and every inverter on the chain.

The cell models are a run-time copy of the kit's RVT models, duplicated under
the LVT and SLVT names because the kit ships RVT models only. The copy delays
every flop output by 20 ps, the scan flops' (``SDFH``, ``SDFL``) included,
because with zero-delay clock buffers a flop could otherwise take its
neighbour's new value at the same edge. Until commit 8ba4965 the scan flops
were left out, and on top back end 13 chain 46 failed for that reason alone:
``u_request.part[3].read_zup`` is clocked through six more trunk buffers than
the flop before it, and took that flop's new value (206 of 859 bits wrong).
The memories are the models in ``tb/models``.

Not covered: capture, any clock other than the two at 10 ns, and timing. The
shift timing is signed off in the shift mode.

Reset X-check
-------------

``scripts/reset_xcheck.py`` runs ``tb/reset_xcheck_tb.v`` in Icarus. Flops
and memory words start unknown. Both resets are held low for eight rising
edges of each clock, the minimum of the interface specification, and then
released together. The bench then sends a configuration with a step limit of
four, six rays and two fill packets (an indirection write of an invalid entry
and a fence), and takes every result.

From the release on, the bench checks at every falling edge that
``ray_ready``, ``result_valid`` and ``fill_ready`` are 0 or 1, and likewise
``rsp_valid`` and ``grd_valid`` of every bank and ``smp_valid`` and
``hit_valid`` of the sampling partition. While a valid is high, its data must
hold no unknown bit. All six results must arrive.

The rays only read entries that the indirection clear has written invalid,
so they never use voxel data, which is still unknown. Every sample is
invalid, and the rays retire with a miss after four samples.

The first run is the RTL. Then one run replaces a level's RTL with its
netlist, for each level that has a database, and a last run uses all
netlists together. A level without a database is named in the output.

Not covered: a reset asserted during traffic, a reset of one domain alone,
hits and gathers, and reads of unknown voxel data.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole block flat, with every level's
netlist and parasitics. ``make flat-timing`` times the 1,040 ps revision and
``make flat-timing-1000`` the 1,000 ps revision. Each revision has its own
work folder (``build/scratch_checks/flat_timing/`` and
``build/scratch_checks/flat_timing_1000/``), so the two never share a netlist,
a SPEF or a Liberty copy.

.. list-table::
   :header-rows: 1

   * - Revision
     - Databases
     - Sign-off files taken when current
     - func constraints
     - shift constraints
   * - 1,040 ps
     - ``build/LEVEL/close/final.odb`` where the level has closing rounds,
       else ``build/LEVEL/final.odb``, else the most advanced stage
     - ``build/signoff_LEVEL_full/``
     - ``constraints/rcu_top.func.sdc``
     - ``constraints/rcu_top.shift.sdc``
   * - 1,000 ps
     - ``build/eco/LEVEL/final.odb``, the last ECO round
     - ``build/signoff_LEVEL_1000_full/``
     - ``constraints/rcu_top_1000.func.sdc``
     - ``constraints/rcu_top.shift.sdc``

The script first prepares each level in OpenROAD. From a routed database
(``close/final``, ``final`` or ``route``) it writes the netlist and extracts parasitics with
the kit's rules. When a full sign-off run of the same database has written
``layout/final.v`` and a SPEF per corner, those are taken instead. From a
placed database it writes estimated parasitics, and every later line says so.
The 1,000 ps revision exists only as ECO rounds on the routed layout, so a
level without ``build/eco/LEVEL/final.odb`` fails, and an ECO database older
than the level's 1,040 ps layout gets a note.

Our own extraction leaves out via resistance, which the kit's rules do not
hold and sign-off's parasitics include, so its slack is slightly optimistic.
A flop that has the name of an output bit (``grd_x[0]``) is renamed in the
netlist and SPEF that we write, because ``sta`` would otherwise read the
nodes of that port's net as pins of the flop and leave the net unannotated.
Sign-off's own files are read as they are.

One ``sta`` session per corner and mode then reads the SS or FF libraries,
the three netlists, links ``rcu_top`` and reads the top's SPEF and each
partition's SPEF with ``-path`` for each instance. It reads the revision's
SDC, which must name nothing that the netlist lacks, and reports the worst
setup and hold slack, the worst paths and how many nets were left without
parasitics. It also gives the worst setup and hold path through the
partitions' pins, since those paths are timed whole only here. Clocks are
propagated only when every level has a clock tree. Otherwise they are ideal,
because the top's clock net before clock tree synthesis is one unbuffered
wire. The memories are timed from their typical view at both corners, since
the kit has no other.

The kit's SEQ Liberty puts ``when : "(ENA) + (!ENA * SE)"`` on the falling
``CLK`` to ``GCLK`` arc of every ICG cell. OpenSTA then drops the gate's
default arc, so in shift mode, where ``scan_en`` is held at 1, no rising clock
edge passes a gate and no path into or out of a register behind one is timed.
Each session therefore reads copies of the SEQ files with that condition
removed, as sign-off does. The copies are written to ``liberty/CORNER.MODE/``
in the work folder, and a file in which the count of removed conditions
differs from its count of ICG cells fails the run.

Each session then checks the registers before it looks at slack. Every
register clock pin must have a rising and a falling clock arrival. The
registers behind a clock gate are found by tracing each ICG output through
buffers, inverters and level boundaries, and each of them must have a data pin
with a finite setup slack. A result line gives how many registers are clocked
and timed, of all and of those behind a gate. A register clock pin without a
clock, a gated register that ends no timed path, or no gated register at all
fails the run at once, since its slack figures would then be meaningless.

Target check
------------

``scripts/check_targets.tcl`` covers the targets of the plan that sign-off
does not measure. The floorplan targets are left to
``scripts/check_floorplan.tcl``, which this check runs on each placed
database.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - SLVT share of cells, each level
     - at most 25%, aim under 12%
     - this check, a note above the aim
   * - starting utilization
     - bank 52%, sampling partition 58%
     - floorplan check
   * - channel width at the top
     - at most 12 um for every gap between two hardened blocks and every
       other gap between a block and the die edge, the two regions aside
     - floorplan check
   * - density of the top's regions
     - cells at most 60% of the region's rows
     - floorplan check
   * - pin sides, groups and layers
     - as in the plan: the bank's group on its south edge in its order, the
       sampling partition's response pins exactly opposite each bank copy's
     - floorplan check
   * - flops per scan chain
     - at most about 400 in each clock domain
     - floorplan check
   * - macro and partition orientation
     - as in the plan
     - floorplan check
   * - M7 supply straps
     - minimum width on tracks 3k and 3k+1
     - floorplan check
   * - M7 reservation
     - no shape of ours within minimum spacing of a minimum-width wire on
       track 3k+2, counted from the die's west edge
     - this check, on wires, vias and pins
   * - cells over all levels
     - four banks, sampling partition and top, about 110,000
     - this check
   * - scan flops and clock gates
     - every flop a scan flop, every ``SE`` on ``scan_en`` or on a net that
       buffers of ``scan_en`` drive
     - floorplan check

Cells are standard cells of any flavour, ties included, without taps, fill,
decaps, memories and partitions. The total is printed with its deviation
from the plan. It fails only above 1.5 times the plan, the bar that
sign-off's size check sets for each level, since a smaller design is no
fault.

The floorplan check has a selftest of its own, ``check-floorplan-selftest``,
which runs in CI for the bank: the bank's placed database with one voxel
macro flipped, one scan flop's ``SE`` fed through an inverter from
``scan_en`` and two response pins swapped must fail on all three. Its top half needs the placed top, with the
outline stretched 3%.

A partition must have no M7 shape at all. At the top, the check looks at
every M7 shape: supply wires, signal wires, the M7 part of every via, the
router's patches and the pins. Tracks count in M7's own pitch from the grid's
origin, since the route stage keeps only tracks 3k and 3k+1 in the grid. The
patches are read from a DEF that the check writes, as the wire decoder's
rectangle cannot be read from Tcl; a patch line it cannot parse, or a count
that differs from the database's, fails the check. Not covered: fill shapes, which the flow does not add on M7, and wider
spacing rules than the minimum.
