rcu_top placement, runs 26 to 30: the result queue east of the column
=======================================================================

Commit e2ff4af registers the step unit's misses inside the result queue and
reports pops to the ray input from a register, so nothing but those two groups
of register-to-register paths has to leave the queue for the west. These runs
place that netlist. ``place:`` lines are the place stage's own, and the last
figure of each run is the repeater pass's count of nets across the sampling
column.

Place 26: the new netlist, as before
------------------------------------

The place script of top place 23, unchanged::

   place: 767 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -365.7   tns_ps -21352.7   instances 35206

Global placement still left 275 of the queue's 1,734 registers west: the
distance field of every ring entry (word bits 18 to 37, 240 registers) and the
miss register. The ring's input multiplexers for those bits went with them.

Place 27: an inclusive region
-----------------------------

The queue's registers, and every cell whose inputs all come from the queue or
from pins east of the column (4,703 cells after 8 rounds), went into an
inclusive region over the east middle channel. Global placement initialised
only its top-level region (``GPL-0032 ---- Initialize Region: Top-level``) and
gave the same 767 nets as place 26, so it does not take regions made this way.
Stopped there. A first version of the cell search took 10 minutes before the
stop, since it looked up the driver of a net once per sink; it now looks each
net up once.

Place 28: the queue moved east after global placement
-----------------------------------------------------

The same 4,703 cells, kept by name, are put on a grid in the east middle
channel wherever global placement left them west::

   place: 890 cells of the result queue moved east of the column after global placement
   place: 882 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -1020.6   tns_ps -276452.6   instances 35825

Timing-driven global placement had buffered the queue's nets while they ran
west, and those buffers stayed there: the worst path, from the miss register
to a ring entry, crossed the column three times. A first run kept the cells by
their handles and crashed (``Signal 11``) after global placement, which
removes and adds buffers.

Place 29: single buffers after them
-----------------------------------

A buffer west of the column whose driver and sinks were all east went to the
middle of them::

   place: 51 buffers moved east after them
   place: 790 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -929.4   tns_ps -40013.3   instances 35409

Chains of two or more buffers did not move, since each had a neighbour west:
the read pointer to the result register still crossed twice.

Place 30: every buffer taken out
--------------------------------

The run was meant to remove only the buffer trees that queue cells drive and
whose sinks are all queue cells or east of the column (176 buffers), but
``remove_buffers`` read none of the names it was given (``STA-0349 ... not
found``) and removed every buffer in the design, and the place stage's repair
then buffered all nets again from the cells' new places::

   [INFO RSZ-0026] Removed 24535 buffers.
   place: 567 nets across the sampling column get a pair of repeaters in a perimeter channel
   place: 21 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -285.0   tns_ps -9607.1   instances 34823

That is the best placement so far, so the place stage now removes every buffer
on purpose (``remove_buffers`` without names). Place 31 is that script and gives
the same figures. Removing the buffers also took away those that synthesis had
put behind each constant port, so the 24 chain outputs of the top came to
share one tie net. The scan stage of the first back end 8 then tied all 24
ports to one chain's end (-828.7 ps from a fill FIFO register to
``scan_out[35]`` after the tree), and that run was stopped; the scan stage now
gives such a port a net of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Nets across the column
     - WNS (ps)
     - TNS (ps)
     - Queue registers west
   * - place 23
     - b5694e8
     - 602
     - -542.9
     - -9,974.1
     - 229 in the west middle channel
   * - place 26
     - e2ff4af
     - 767
     - -365.7
     - -21,352.7
     - 275
   * - place 30 and 31
     - e2ff4af
     - 567
     - -285.0
     - -9,607.1
     - 0

The channels of places 30 and 31 (``place_channels.txt``)::

   channel      area_um2  util  registers
   west_middle      861   48%  u_input 123, u_table 971, u_step 97, u_arbiter 32, u_address 21, u_request 14
   east_middle      997   56%  u_queue 1726

The worst path is now inside the ray loop, from the table's ready flags to the
arbiter's issue registers (-285.0 ps).

Back end 8 on place 31, stopped at global routing
-------------------------------------------------

The tree stage on place 31 gave -336.0 ps setup at SS and -5.05 ps hold at FF
(44,714 instances), but global routing of its database left 10,151 congested
gcells and 22,001 overflow, 19,791 of it on M6::

   10061 Horizontal eastbank/bankrow cap0
    1185 Horizontal eastbank/middle cap>0

The queue filled the east middle channel (56%), its head multiplexer and
ring nets ran out of horizontal tracks there, and the router spilled over the
east banks. The run was stopped before detailed routing.

Place 32: the strays in the east column channel
-----------------------------------------------

The 890 cells that global placement had left west now go to the middle half
of the east column channel, which the keep-out leaves empty, beside the hit
pins::

   place: 567 nets across the sampling column get a pair of repeaters in a perimeter channel
   wns_ps -284.0   tns_ps -9588.9   instances 34878
   east_middle      815   46%  u_queue 1448
   east_column      196    8%  u_step 1, u_request 3, u_queue 284

Global routing probes on the placed databases (route stage settings, 15
congestion iterations, no tree)::

   place 26   1754 congested gcells   total overflow 3180   west column channel vertical 203
   place 32    800 congested gcells   total overflow 1980   west column channel vertical 6

Back end 8 runs on place 32.

Global routing probes on back end 7's tree database
----------------------------------------------------

Two ideas for the route stage were tried on the tree database of back end 7
while these placements ran, and neither was kept.

The global router's ``-use_cugr`` option finished in 29 seconds, but with
43,023 of total wire overflow and 19,759 nets with overflow, against 2,934
overflowing edges for the stock router. Dropped.

A slew and load repair on global route parasitics (the route stage skips
repair on the top): inside the incremental global route it made no progress
in 25 minutes, since every change reroutes its net through the congestion.
Read from a SPEF of the global route, with changed nets estimated from
placement, it found 118 slew violations, added 105 buffers and resized 15
cells in seconds, but after the incremental route setup went from -553.7 ps to
-735.3 ps and 472 slew violations of up to 2.18 ns were left, since the
rerouted nets took longer detours. Dropped; the route stage is unchanged.
