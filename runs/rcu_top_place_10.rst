rcu_top placement, runs 33 and 34: the floorplan along the data flow
=====================================================================

Places 4 to 32 kept the first floorplan, with the sampling partition as a
full-height column between two bank columns and the top's own logic in 12 um
channels. Every one of them moved the global-route overflow somewhere else,
and top back end 8 on place 32 ended with 4,077 overflow and 22,825 router
violations. Two causes were read from those runs: the top's logic is twice its
planned size (5,731 um2 placed in place 32), and the column blocked the
west-to-east data flow, because the top has no horizontal layer over a
partition. These runs place the same netlist (RTL of commit e2ff4af) in the
new floorplan: two bank rows with the sampling partition as a bar between
them, the ray loop in a west region and the fill path with the result queue
in an east region. ``floorplan:`` and ``place`` lines are the stages' own.

Place 33
--------

Commit 7d33f8b, with the banks' pins at every second M5 track::

   floorplan: die 376.272 x 235.170 um (1.600:1), channels 11.724 and 11.766 um
   floorplan: west region 33.984 um wide at 43%, east region 22.584 um wide at 43%
   wns_ps 2.0   tns_ps 0.0   instances 33471

Nothing of the old placement script is left but soft blockages over the two
bar channels. Global placement put the units where the plan has them without
being told: the ray input, ray table, arbiter, address, request and step
units west, and the result queue, the fill path and the three write-data
pipeline registers (142 bits each) east.

A global-route probe of the placed database (ideal clocks, 15 congestion
iterations, adjustment 0.10) left no overflow, against 1,980 for place 32::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              669798         86436           12.90%             0 /  0 /  0
   M6              464630         20008            4.31%             0 /  0 /  0
   Total          4613416        574621           12.46%             0 /  0 /  0
   probe: wns -39.8 ps, tns -1,806.8 ps

Place 34
--------

The same script on the partitions' new views. The bank's pin group was
packed to every M5 track, since in the bank's own first back end the
responses had reached under its last macro and a response register missed
the output budget by 65.5 ps at global route::

   wns_ps 2.6   tns_ps 0.0   instances 33629

   area           area_um2  util  registers
   west_region       3430   43%  u_input 224, u_table 3815, u_step 644, u_arbiter 227, u_address 89, u_request 102
   east_region       1815   34%  u_arbiter 142, u_address 142, u_request 142, u_queue 1734, u_fill 1375, u_reset 8
   north_channel       29    1%  u_input 5, u_step 11, u_request 8
   south_channel      109    3%  u_input 5, u_table 1, u_arbiter 20, u_address 42, u_request 62, u_fill 1

Repair left 138 um2 of cells in the channels, 2.6% of the top's placed
area, most of them request and address registers that moved toward the
banks' pins. The global-route probe again left no overflow::

   M4              669798         82558           12.33%             0 /  0 /  0
   M6              464630         15402            3.31%             0 /  0 /  0
   Total wirelength: 395175 um
   probe: wns -68.8 ps, tns -777.8 ps

The worst endpoint at global route is ``u_request.part[3].read_z_in``, and
the fill loader's beat registers follow at -34.7 ps. Both placements are within the 52 ps
that the back end allows at placement, so the top goes on to its back end
from place 34.

Not checked here: clock tree, detailed routing and sign-off (see
``rcu_top_backend.rst``).
