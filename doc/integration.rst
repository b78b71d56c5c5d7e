Integration notes
=================

This page is for the team that places Dollarbird-RCU in the processor. The
block is one hard macro, ``rcu_top``, with four copies of the hardened bank
partition and one sampling partition inside. It is delivered as GDS, an
abstract LEF, Liberty views at SS, TT and FF, the final Verilog netlist, SPEF
for each corner and the SDC of both modes. ``make`` rebuilds all of them from
the repository.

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
chains).

The block routes on M1 to M7. The chip's top level owns every third M7 track:
counting M7 tracks (pitch 64 nm) from the die's west edge, track ``3k + 2``
carries no shape of the block, signal, supply or fill, and nothing of the
block forces a wider spacing onto it. The supply pins ``VDD`` and ``VSS`` are
the block's M7 straps, minimum-width wires on tracks ``3k`` and ``3k + 1``.
The chip connects them from M8.

Clocks and resets
-----------------

``clk`` is the core clock at 1,040 ps and ``clk_fill`` the fill clock at
1,250 ps. They are asynchronous to each other, and every crossing inside the
block is synchronized. ``rst_n`` and ``rst_fill_n`` are asynchronous and active
low, and each must be held low for at least 8 cycles of both clocks. The
interface page describes what each reset does to traffic in flight.

The port budgets assume the neighbours use 40% of the core period on the ray
stream, 50% on the result stream and 560 ps on the fill stream, counted from
the mean clock arrival at the block's registers. The block's own insertion
delay is in its Liberty view.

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

The chains use ``SDFH`` flops, whose scan output is inverted, so a chain
inverts the pattern once for each flop. The chain list with lengths and end
points is written to ``build/<level>/reports/scan_chains.txt``.

Power
-----

Static IR drop is budgeted at 2% per rail for the block, with 1.3% for the top
level's grid and 0.7% for each partition, since their drops add. The SRAM
macros are counted at 1.6 mW per ``fakeram_256x128`` and 0.9 mW per
``fakeram_256x64``. The SRAM views are typical-only abstracts, so every
figure that rests on them is an estimate.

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
