Runs
====

One row for each run that decided something. Slack is in ps: setup at SS, hold
at FF. Figures before routing are OpenROAD's estimates from placement or global
routing parasitics; those of a sign-off run come from signoff's own extraction.
The record of each run is the ``.rst`` file named in the last column, and the
layout pictures are the ``.png`` files beside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - rcu_bank
     - place 0
     - c6487ca
     - placement
     - +1.4
     - 0
     -
     -
     -
     - 14,863 die
     - rcu_bank_place_1.rst (before)
   * - rcu_bank
     - place 1
     - 638dd1d
     - placement
     - +0.5
     - 0
     -
     -
     -
     - 14,740 die
     - rcu_bank_place_1.rst
   * - rcu_bank
     - back end 1
     - 1e75a04
     - detailed route
     - -6.8
     -
     - +8.6
     - 0
     - 0
     - 14,863 die
     - rcu_bank_backend.rst
   * - rcu_bank
     - sign-off 1
     - d2f2b90
     - sign-off, SIGNOFF PASS
     - +11.5
     - 0
     - +4.8
     - 0
     - 0
     - 14,740 die, 1,127 cells
     - rcu_bank_backend.rst, signoff.csv
   * - rcu_bank
     - sign-off 2 (rebuild)
     - 8219ab4
     - sign-off, SIGNOFF PASS
     - +11.5
     - 0
     - +4.8
     - 0
     - 0
     - 14,740 die, 1,127 cells
     - rcu_bank_backend.rst
   * - rcu_bank
     - sign-off 3 (rebuild from placement)
     - d5d3d76
     - sign-off, SIGNOFF PASS
     - +11.5
     - 0
     - +4.8
     - 0
     - 0
     - 14,740 die, 1,127 cells
     - rcu_bank_backend.rst
   * - rcu_sample
     - place 0
     - c6487ca
     - placement
     - -48.1
     - -114.6
     -
     -
     -
     - 7,770 die
     - rcu_sample_place_1.rst (before)
   * - rcu_sample
     - place 1
     - 1e0d9af
     - placement
     - +1.9
     - 0
     -
     -
     -
     - 7,805 die
     - rcu_sample_place_1.rst
   * - rcu_sample
     - back end 1
     - 064fedd
     - detailed route
     - -18.6
     -
     - +8.9
     - 0
     - 0
     - 7,805 die, 4,510 cells
     - rcu_sample_backend.rst
   * - rcu_sample
     - sign-off 1
     - a786df5
     - sign-off, one hold miss
     - +2.9
     - 0
     - -2.3
     - 0
     - 0
     - 7,805 die, 4,510 cells
     - rcu_sample_backend.rst, signoff.csv
   * - rcu_sample
     - sign-off 2
     - 3cf3620
     - sign-off, SIGNOFF PASS
     - +2.9
     - 0
     - +5.5
     - 0
     - 0
     - 7,805 die, 4,510 cells
     - rcu_sample_backend.rst, signoff.csv
   * - rcu_sample
     - sign-off 3 (rebuild)
     - 8219ab4
     - sign-off, SIGNOFF PASS
     - +2.9
     - 0
     - +5.5
     - 0
     - 0
     - 7,805 die, 4,510 cells
     - rcu_sample_backend.rst
   * - rcu_sample
     - sign-off 4 (rebuild from placement)
     - d5d3d76
     - sign-off, SIGNOFF PASS
     - +2.9
     - 0
     - +5.5
     - 0
     - 0
     - 7,805 die, 4,510 cells
     - rcu_sample_backend.rst
   * - rcu_top
     - place 0
     - c6487ca
     - placement
     - -51.6
     - -338.6
     -
     -
     -
     - 84,490 die
     - rcu_top_place_1.rst (before)
   * - rcu_top
     - place 1
     - 1e0d9af
     - placement
     - -77.3
     - -637.4
     -
     -
     -
     - 83,727 die
     - rcu_top_place_1.rst
   * - rcu_top
     - place 2
     - 95f279e
     - placement
     - -18.9
     - -18.9
     -
     -
     -
     - 83,727 die
     - rcu_top_place_2.rst
   * - rcu_top
     - back end 1
     - c123206
     - clock tree; global route stopped on overflow
     - -105.5
     -
     - +9.2
     - overflow
     -
     - 83,727 die, 51,426 instances
     - rcu_top_backend.rst
   * - rcu_top
     - place 3
     - cdd9332
     - placement
     - +2.9
     - 0
     -
     -
     -
     - 83,727 die (global route probe: 15,676 overflow, -366.8)
     - rcu_top_place_3.rst
   * - rcu_top
     - place 4
     - df648ef
     - placement (global route probe: 19,340 overflow, -273.1)
     - -95.6
     - -2,165.3
     -
     - 19,340
     -
     - 83,727 die, 33,460 instances
     - rcu_top_place_4.rst, rcu_top_place_5.rst
   * - rcu_top
     - place 5
     - 211e04b
     - placement (global route probe: 17,958 overflow, -521.0)
     - -109.9
     - -2,323.3
     -
     - 17,958
     -
     - 83,727 die, 34,743 instances
     - rcu_top_place_5.rst
   * - rcu_top
     - back end 2
     - 8219ab4
     - clock tree (not routed)
     - -459.0
     -
     - -108.8
     -
     -
     - 83,727 die, 57,981 instances
     - rcu_top_backend.rst
   * - rcu_top
     - place 6
     - before aed0170
     - placement (global route probe: 12,791 overflow, -682.2)
     - -95.0
     - -1,973.0
     -
     - 12,791
     -
     - 83,727 die
     - rcu_top_place_6.rst
   * - rcu_top
     - place 7
     - not committed
     - placement, dropped (803 nets across the column)
     -
     -
     -
     -
     -
     - 83,727 die
     - rcu_top_place_6.rst
   * - rcu_top
     - place 8 (scratch)
     - not committed
     - placement
     - -481.2
     -
     -
     -
     -
     - 83,727 die
     - rcu_top_place_6.rst
   * - rcu_top
     - place 9 (scratch)
     - not committed
     - placement, stopped in repair (1,927 nets across the column)
     - -1,178.3
     -
     -
     -
     -
     - 83,727 die
     - rcu_top_place_6.rst
   * - rcu_top
     - place 10
     - 35bc655
     - placement (global route probe: 11,155 overflow, 3,001 at adjustment 0.10)
     - -603.3
     - -17,100.6
     -
     - 3,001
     -
     - 83,727 die, 35,484 instances
     - rcu_top_place_6.rst
   * - rcu_top
     - place 11 (scratch)
     - aed0170
     - placement, stopped (2,570 nets across the column)
     -
     -
     -
     -
     -
     - 83,727 die
     - rcu_top_place_6.rst
   * - rcu_top
     - place 12 (scratch)
     - d5d3d76
     - placement
     - -253.4
     - -6,925.8
     -
     -
     -
     - 83,727 die
     - rcu_top_place_6.rst
   * - rcu_top
     - back end 3 (scratch, three variants)
     - before aed0170
     - clock tree on place 6
     - -196.0
     -
     - +10.0
     -
     -
     - 83,727 die, 43,837 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 4
     - 35bc655
     - clock tree on place 10
     - -205.1
     -
     - +7.9
     -
     -
     - 83,727 die, 45,308 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 5 (scratch)
     - d5d3d76
     - clock tree on place 12 (global route probe: 3,417 overflow at 0.10)
     - -120.9
     -
     - +9.6
     - 3,417
     -
     - 83,727 die, 44,210 instances
     - rcu_top_backend.rst
   * - rcu_bank
     - sign-off 4 (data-flow pins)
     - 2886d54
     - sign-off, SIGNOFF FAIL (slack)
     - -5.3
     - -8.2
     - +6.1
     - 0
     - 0
     - 14,740 die, 1,113 cells
     - rcu_bank_backend.rst, signoff.csv
   * - rcu_sample
     - sign-off 5 (data-flow pins)
     - 2886d54
     - sign-off, SIGNOFF FAIL (slack, electrical)
     - -8.1
     - -8.1
     - +0.8
     - 0
     - 0
     - 7,805 die, 4,522 cells
     - rcu_sample_backend.rst, signoff.csv
   * - rcu_top
     - place 13 (scratch)
     - before 2886d54
     - placement (global route probe: 2,891 overflow)
     - -442.3
     - -25,458.7
     -
     - 2,891
     -
     - 83,727 die, 35,257 instances
     - rcu_top_place_7.rst
   * - rcu_top
     - place 14 (scratch)
     - before 2886d54
     - placement (global route probe: 3,851 overflow)
     - -445.9
     - -15,036.8
     -
     - 3,851
     -
     - 83,727 die, 35,275 instances
     - rcu_top_place_7.rst
   * - rcu_top
     - places 15 to 19 (scratch)
     - before 2886d54
     - global placement stalled (sides held by blockages)
     -
     -
     -
     -
     -
     - 83,727 die
     - rcu_top_place_7.rst
   * - rcu_top
     - place 20
     - 2886d54
     - placement (global route probe: 2,745 overflow)
     - -299.5
     - -8,323.1
     -
     - 2,745
     -
     - 83,727 die, 35,184 instances
     - rcu_top_place_7.rst
   * - rcu_top
     - back end 6 (five router passes, stopped)
     - 5746007
     - clock tree; global route 4,431 overflow; detailed route stopped half way through its first pass (23,578 violations)
     - -328.4
     -
     - +6.25
     - 4,431
     -
     - 83,727 die, 43,901 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 6 (two router passes)
     - 5746007
     - detailed route (23,796 violations); finish stopped on 613 M7 points on reserved tracks
     - -1,895 (global route)
     -
     - -262.7 (global route)
     - 4,431
     - 23,796
     - 83,727 die, 43,901 instances
     - rcu_top_backend.rst
   * - rcu_top
     - sign-off 1 (back end 6 finished)
     - f0a7cd9
     - GDS, full sign-off, SIGNOFF FAIL (rtl, routing, drc, lvs, slack, clocks, electrical, levels, record)
     - -1,620.0
     - -267,400
     - -274.7
     - 4,431
     - 23,734 router, 3,299 deck
     - 83,728 die, 39,812 cells
     - rcu_top_backend.rst
   * - rcu_bank
     - sign-off 5 (ECO round, work tree)
     - f0a7cd9
     - sign-off, SIGNOFF FAIL (only the pending row left)
     - +4.8
     - 0
     - +6.1
     - 0
     - 0
     - 14,740 die, 1,113 cells
     - rcu_bank_backend.rst
   * - rcu_bank
     - sign-off 6 (same database)
     - 1271e4b
     - sign-off, SIGNOFF PASS
     - +4.8
     - 0
     - +6.1
     - 0
     - 0
     - 14,740 die, 1,113 cells
     - rcu_bank_backend.rst, signoff.csv
   * - rcu_sample
     - sign-off 6 (ECO round)
     - 1271e4b
     - sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +4.8
     - 0
     - 0
     - 7,805 die, 4,524 cells
     - rcu_sample_backend.rst, signoff.csv
   * - rcu_bank
     - sign-off 7 (same database, RTL of e2ff4af in the bench)
     - a2cd854
     - sign-off, SIGNOFF PASS
     - +4.8
     - 0
     - +6.1
     - 0
     - 0
     - 14,740 die, 1,113 cells
     - signoff.csv
   * - rcu_sample
     - sign-off 7 (same database, RTL of e2ff4af in the bench)
     - a2cd854
     - sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +4.8
     - 0
     - 0
     - 7,805 die, 4,524 cells
     - signoff.csv
   * - rcu_top
     - place 21 (all cells to their sides)
     - b5694e8
     - placement; 1,146 nets across the column
     - -1,117.5
     - -427,503.9
     -
     -
     -
     - 83,728 die, 36,180 instances
     - rcu_top_place_8.rst
   * - rcu_top
     - place 22 (east cells to their side)
     - b5694e8
     - global placement, stopped; 911 nets across the column
     -
     -
     -
     -
     -
     -
     - rcu_top_place_8.rst
   * - rcu_top
     - place 23
     - 3ac3007
     - placement; 602 nets across the column
     - -542.9
     - -9,974.1
     -
     -
     -
     - 83,728 die, 34,675 instances
     - rcu_top_place_8.rst
   * - rcu_top
     - place 24 (queue registers in a region)
     - b5694e8
     - global placement, stopped; 3,678 nets across the column
     -
     -
     -
     -
     -
     -
     - rcu_top_place_8.rst
   * - rcu_top
     - place 25 (queue and its logic in a region)
     - b5694e8
     - global placement, stopped; 1,664 nets across the column
     -
     -
     -
     -
     -
     -
     - rcu_top_place_8.rst
   * - rcu_top
     - back end 7 (two router passes)
     - 3ac3007
     - clock tree -442.9 / +9.43; global route 2,934 overflow; detailed route 20,714 violations; finish, GDS
     - -763.7 (extracted)
     -
     - -211.2 (extracted)
     - 2,934
     - 20,714
     - 83,728 die, 39,666 cells
     - rcu_top_backend.rst
   * - rcu_top
     - sign-off 2 (back end 7 finished, recorded)
     - 3ac3007
     - GDS, full sign-off, SIGNOFF FAIL (routing, drc, lvs, slack, clocks, electrical)
     - -763.7
     - -239,100
     - -211.4
     - 2,934
     - 20,439 router, 2,923 deck
     - 83,728 die, 39,666 cells
     - rcu_top_backend.rst, signoff.csv
   * - rcu_top
     - place 26
     - e2ff4af
     - placement; 767 nets across the column, 275 queue registers west
     - -365.7
     - -21,352.7
     -
     -
     -
     - 83,728 die, 35,206 instances
     - rcu_top_place_9.rst
   * - rcu_top
     - place 27 (queue in an inclusive region)
     - e2ff4af
     - global placement ignored the region, 767 nets across the column; stopped
     -
     -
     -
     -
     -
     -
     - rcu_top_place_9.rst
   * - rcu_top
     - place 28 (queue moved east after global placement)
     - e2ff4af
     - placement; 882 nets across the column
     - -1,020.6
     - -276,452.6
     -
     -
     -
     - 83,728 die, 35,825 instances
     - rcu_top_place_9.rst
   * - rcu_top
     - place 29 (and single buffers)
     - e2ff4af
     - placement; 790 nets across the column
     - -929.4
     - -40,013.3
     -
     -
     -
     - 83,728 die, 35,409 instances
     - rcu_top_place_9.rst
   * - rcu_top
     - place 30 and 31 (and every buffer rebuilt)
     - bb1ff81 (place 30), 15f74df (place 31)
     - placement; 567 nets across the column
     - -285.0
     - -9,607.1
     -
     -
     -
     - 83,728 die, 34,823 instances
     - rcu_top_place_9.rst
   * - rcu_top
     - back end 8a (place 31)
     - 15f74df
     - clock tree -336.0 / -5.05; global route 10,151 congested gcells, 22,001 overflow; stopped
     -
     -
     -
     - 22,001
     -
     -
     - rcu_top_place_9.rst
   * - rcu_top
     - place 32 (strays in the east column channel)
     - 0286021
     - placement; 567 nets across the column; probe global route 800 congested gcells, 1,980 overflow
     - -284.0
     - -9,588.9
     -
     - 1,980
     -
     - 83,728 die, 34,878 instances
     - rcu_top_place_9.rst
   * - rcu_top
     - back end 8 (place 32, two router passes)
     - 9420c2a
     - clock tree -324.7 / +7.45; global route 4,077 overflow, 2,372 gcells; detailed route 22,825 violations; finish, GDS
     - -1,526.7 (extracted)
     -
     - -539.2 (extracted)
     - 4,077
     - 22,825
     - 83,728 die, 40,569 cells
     - rcu_top_backend.rst
   * - rcu_top
     - sign-off 3 (back end 8 finished, recorded)
     - 5ae5728 (run), 9420c2a (database)
     - GDS, full sign-off, SIGNOFF FAIL (equiv, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical, levels)
     - -1,526.7
     - -478,000
     - -539.2
     - 4,077
     - 22,515 router, 2,404 deck
     - 83,728 die, 40,569 cells
     - rcu_top_backend.rst, signoff.csv
   * - rcu_bank
     - back end 9 (pins every second M5 track)
     - 7d33f8b
     - global route, stopped: setup below the route stage's floor
     - -65.5
     -
     - +6.2
     - 0
     -
     - 14,760 die
     - rcu_bank_backend.rst
   * - rcu_top
     - place 33 (floorplan along the data flow)
     - 7d33f8b
     - placement; probe global route with no overflow (-39.8 ps)
     - +2.0
     - 0
     -
     - 0
     -
     - 88,488 die, 33,471 instances
     - rcu_top_place_10.rst
   * - rcu_bank
     - place 2 and back end 9 (pins on every M5 track)
     - 7d33f8b
     - GDS; finish on OpenROAD's extraction -13.1 ps
     - +0.4 (place)
     - 0
     - +2.7
     - 0
     - 0
     - 14,760 die, 1,084 cells
     - rcu_bank_backend.rst
   * - rcu_bank
     - sign-off 8 (recorded)
     - 7d33f8b (run 2ca5b77)
     - full sign-off, SIGNOFF PASS
     - +13.7
     - 0
     - +5.1
     - 0
     - 0
     - 14,760 die, 1,084 cells
     - rcu_bank_backend.rst, signoff.csv
   * - rcu_sample
     - place 2 and back end 9 (the bar)
     - 7d33f8b
     - GDS; finish on OpenROAD's extraction +10.0 ps
     - +1.4 (place)
     - 0
     - +4.5
     - 0
     - 0
     - 8,632 die, 4,547 cells
     - rcu_sample_backend.rst
   * - rcu_sample
     - sign-off 8 (recorded)
     - 7d33f8b (run 2ca5b77)
     - full sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 4,547 cells
     - rcu_sample_backend.rst, signoff.csv
   * - rcu_top
     - place 34 (partitions' final pins)
     - 7d33f8b
     - placement; probe global route with no overflow (-68.8 ps)
     - +2.6
     - 0
     -
     - 0
     -
     - 88,488 die, 33,629 instances
     - rcu_top_place_10.rst
   * - rcu_top
     - back end 9, first tree (scan ports over the west region)
     - 7d33f8b
     - clock tree (variant without gate clones stopped at RSZ-0060)
     - -314.1
     -
     - +8.7
     -
     -
     - 88,488 die, 41,702 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 9 (scan ports over each chain's region)
     - 93e70d8
     - clock tree
     - -18.1
     -
     - +8.6
     -
     -
     - 88,488 die, 41,777 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 9, route and router probe
     - 93e70d8
     - global route without overflow; detailed route stopped in its 58th pass (106 violations); probe: all last 80 at pins beside M5 straps
     - -33.2
     -
     - +8.1
     - 0
     - 106
     - 88,488 die
     - rcu_top_backend.rst
   * - rcu_top
     - place 35 and back end 10 (straps off the pin stretches)
     - 59930d6
     - placement +1.0 ps; tree -21.9 / -37.9; route stage: 0 overflow, detailed route 0 violations in eight passes
     - -47.3
     -
     - +4.8
     - 0
     - 0
     - 88,488 die, 43,098 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 10, finish with its ECO round (two runs)
     - 0172538, 0b25139
     - stopped: router stuck at 1,990 and 2,182 violations after the round
     - -30.9
     -
     - -3.1
     -
     - 1,990
     - 88,488 die
     - rcu_top_backend.rst
   * - rcu_top
     - back end 10 finish without the round, top sign-off 4 (recorded)
     - ba63d81
     - full sign-off: fails slack, clocks, electrical, routing (7 shorts), grid, ir, lvs
     - -30.9
     -
     - -3.1
     - 0
     - 7 shorts
     - 88,488 die, 38,715 cells
     - rcu_top_backend.rst, signoff.csv
   * - rcu_bank
     - 1,000 ps: ECO round 1 and sign-off (recorded)
     - 329c1a3
     - ECO round (64 threshold swaps, none added or moved), full sign-off, SIGNOFF PASS
     - +5.7
     - 0
     - +5.1
     - 0
     - 0
     - 14,760 die, 8,745 cells
     - rcu_bank_eco.rst, signoff.csv
   * - rcu_sample
     - 1,000 ps: ECO round 1 and sign-off (recorded)
     - 4badb2a
     - ECO round (273 threshold swaps, none added or moved), full sign-off, SIGNOFF PASS
     - +5.2
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - rcu_sample_eco.rst, signoff.csv
   * - rcu_top
     - back end 11 (grid fixes of b7140b2)
     - b7140b2
     - stopped at the route stage's floor: the tree's feed went round the sampling partition on the global route (mean clock arrival 955 ps against 651 ps balanced)
     - -231.5
     -
     - +5.4
     - 0
     -
     - 88,488 die
     - rcu_top_backend.rst
   * - rcu_top
     - back end 12 (clock trunk along the channels)
     - 67ba82d
     - tree -12.5 / -37.6; route stage: 0 overflow, mean clock arrival 760.5 ps on the global route (757 ps balanced), detailed route 0 violations in eight passes
     - -35.0
     -
     - +12.6
     - 0
     -
     - 88,488 die
     - rcu_top_backend.rst
   * - rcu_top
     - back end 12 finish (63 threshold swaps), top sign-off 5 (recorded)
     - 67ba82d
     - full sign-off: fails grid (pending row left over), open slack (hold), clocks (clock slew), electrical, routing (7 shorts), lvs, ir
     - +10.2
     -
     - -26.0 (SS)
     - 0
     - 7 shorts
     - 88,488 die, 38,109 cells
     - rcu_top_backend.rst, signoff.csv
   * - rcu_top
     - back end 13 (rails off the banks' inner edges)
     - d366be1
     - placement +2.9 ps; tree -11.9 / +9.6; route stage: 0 overflow, detailed route 0 violations in seven passes
     - -31.0
     -
     - +8.9
     - 0
     - 0
     - 88,488 die, 42,455 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 13 finish (67 swaps, 4 hold buffers), top sign-off 6 (recorded)
     - d366be1
     - full sign-off: slack and IR pass (their pending rows were left over); open clocks (clock slew at TT), electrical (161 pins), routing (6 M6 shorts), lvs (1 short)
     - +9.4
     -
     - +3.3 (SS)
     - 0
     - 6 shorts
     - 88,488 die, 38,107 cells
     - rcu_top_backend.rst, signoff.csv
   * - rcu_top
     - back end 14 (grid cut back at the partitions, slew margin 30%, ICGx2 clones)
     - 5b8770f
     - placement +2.9 ps; tree -22.9 / +8.7; route stage: 0 overflow, detailed route 0 violations in 25 passes
     - -21.6
     -
     - +10.5
     - 0
     - 0
     - 88,488 die, 42,703 instances
     - rcu_top_backend.rst
   * - rcu_top
     - back end 14 finish (69 swaps), top sign-off 7 (stopped after 27 min)
     - 5b8770f
     - slack, electrical, clock slew, IR, lvs pass; port-register skew 55.6 ps against 52 at SS; 2 VSS via shorts over the banks
     - +10.0 (flow)
     -
     - +3.2 (flow)
     - 0
     - 2 shorts
     - 88,488 die, 38,351 cells
     - rcu_top_backend.rst
   * - rcu_top
     - back end 14 finish 3 (60 swaps, 4 cells sized up, 4 hold buffers, 66 vias off)
     - ceec702
     - finish: after swaps -18.3 ps, after sizing +6.3 ps (flow); ECO route 96, 68, 68, 6, 6, 0
     - +6.3 (flow)
     -
     - +3.2 (flow)
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - rcu_top_backend.rst
   * - rcu_top
     - top sign-off 8 (recorded), flat timing and own checks
     - ceec702
     - SIGNOFF PASS at 1,040 ps; flat timing 0 of 4 runs failed; scan flush, reset run and target check pass
     - +5.9
     -
     - +4.8 (SS)
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - rcu_top_backend.rst, signoff.csv
   * - rcu_top
     - 1,000 ps round 1 (115 swaps, 6 cells sized up), timing run
     - b76cf1f
     - ``--only timing`` at 1,000 ps: slack, electrical, clocks, sdc and the rest of the timing group pass (-32.9 ps before the round); full sign-off not run
     - +5.1
     -
     - +4.2 (FF)
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - rcu_top_eco.rst
   * - rcu_bank
     - 1,000 ps sign-off 3 on the GDS of make's second run of the round
     - ebd2d88
     - full sign-off, SIGNOFF PASS; the release run gives SIGNOFF PASS
     - +5.7
     - 0
     - +5.1
     - 0
     - 0
     - 14,760 die, 8,745 cells
     - rcu_bank_eco.rst
   * - rcu_sample
     - 1,000 ps sign-off 2 on the GDS of make's second run of the round
     - ebd2d88
     - full sign-off, SIGNOFF PASS; the release run gives SIGNOFF PASS
     - +5.2
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - rcu_sample_eco.rst
   * - rcu_bank
     - release run at 1,040 ps (bank sign-off 8's database)
     - ebd2d88
     - ``--release``, SIGNOFF PASS
     - +13.7
     - 0
     - +5.1
     - 0
     - 0
     - 14,760 die, 8,745 cells
     - release.rst
   * - rcu_sample
     - release run at 1,040 ps (sampling sign-off 8's database)
     - ebd2d88
     - ``--release``, SIGNOFF PASS
     - +11.8
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - release.rst
   * - rcu_top
     - 1,000 ps sign-off 1
     - ebd2d88
     - full sign-off, SIGNOFF FAIL on levels only (the partitions' 1,000 ps GDS had been written again after their sign-offs); 29 passed
     - +5.1
     -
     - +4.2
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - rcu_top_eco.rst
   * - rcu_top
     - 1,000 ps sign-off 2 (recorded)
     - ebd2d88
     - full sign-off, SIGNOFF PASS (30 passed)
     - +5.1
     -
     - +4.2
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - rcu_top_eco.rst, signoff.csv
   * - all
     - clean run 1 of ``make signoff``
     - ebd2d88
     - partitions rebuilt byte for byte, both revisions of both signed off (4 x SIGNOFF PASS); the top's route stage stopped by the out-of-memory killer (our release runs beside it), make exit 2; top back end started again from its route stage
     -
     -
     -
     -
     -
     -
     - make_signoff.rst
   * - rcu_top
     - release run at 1,040 ps (top sign-off 8's database)
     - ebd2d88
     - ``--release``, SIGNOFF PASS (30 passed)
     - +5.9
     -
     - +4.8 (SS)
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - release.rst
   * - rcu_top
     - release run at 1,000 ps (top 1,000 ps sign-off 2's database)
     - ebd2d88
     - ``--release``, SIGNOFF PASS (31 passed)
     - +5.1
     -
     - +4.2
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - release.rst
   * - all
     - clean run 2 of ``make signoff`` (release 1.0)
     - 8fe0b41
     - the same clone as clean run 1, from its finished stages: the top's finish and ECO round again (DEF byte-identical to the signed-off ones), all six sign-offs SIGNOFF PASS (bank 28 and 29 passed, sampling 27 and 28, top 29 and 30), ECO, floorplan and own checks pass; ``signoff: 14 passed, 0 failed``; figures written equal the committed ``signoff.csv``
     - 
     - 
     - 
     - 
     - 
     - 
     - make_signoff.rst
   * - rcu_bank
     - release 1.0 run at 1,040 ps
     - 8fe0b41
     - ``--release``, SIGNOFF PASS (29 passed)
     - +13.7
     - 0
     - +5.1
     - 0
     - 0
     - 14,760 die
     - release.rst
   * - rcu_bank
     - release 1.0 run at 1,000 ps
     - 8fe0b41
     - ``--release``, SIGNOFF PASS (30 passed)
     - +5.7
     - 0
     - +5.1
     - 0
     - 0
     - 14,760 die
     - release.rst
   * - rcu_sample
     - release 1.0 run at 1,040 ps
     - 8fe0b41
     - ``--release``, SIGNOFF PASS (28 passed)
     - +11.8
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die
     - release.rst
   * - rcu_sample
     - release 1.0 run at 1,000 ps
     - 8fe0b41
     - ``--release``, SIGNOFF PASS (29 passed)
     - +5.2
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die
     - release.rst
   * - rcu_top
     - release 1.0 run at 1,040 ps
     - 8fe0b41
     - ``--release``, SIGNOFF PASS (30 passed)
     - +5.9
     - 0
     - +4.8 (SS)
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - release.rst
   * - rcu_top
     - release 1.0 run at 1,000 ps
     - 8fe0b41
     - ``--release``, SIGNOFF PASS (31 passed)
     - +5.1
     - 0
     - +4.2
     - 0
     - 0
     - 88,488 die, 38,355 cells
     - release.rst
   * - rcu_top
     - DRC draws 2 and 3 (``--only drc --seed 2``, ``--seed 3``) on the release 1.0 GDS at 1,040 ps
     - 8fe0b41
     - DRC only, 3 of 3 items pass in each draw of 183 windows
     -
     -
     -
     -
     - 0
     - 88,488 die
     - release.rst
   * - rcu_bank
     - back end on the repaired RTL, outline sized by the netlist
     - a3023f9
     - full sign-off, fails only record (not written)
     - +10.0
     - 0
     - +4.2
     - 0
     - 0
     - 14,680 die, 8,440 cells
     - repairs_build.rst
   * - rcu_sample
     - back end on a bank of 160.272 um
     - a3023f9
     - full sign-off, fails goals (die 8,655.3 um2 against 8,640)
     - +11.6
     - 0
     - +4.8
     - 0
     - 0
     - 8,655 die, 31,030 cells
     - repairs_build.rst
   * - rcu_sample
     - back end on a bank of 158.976 um
     - a3023f9
     - finish stage stopped (GRT-0116)
     - -37.5 (global route)
     - -
     - +9.7
     - 0
     - -
     - 8,585 die
     - repairs_build.rst
   * - rcu_top
     - places 36 to 39 on the repaired RTL
     - a3023f9, 49f0fa9, 56e5992, 1810f52
     - placement
     - -87.8, -53.5, -2.4, +0.4
     - -114.6, -53.5, -44.2, 0
     - -
     - -
     - -
     - 88,488 die
     - repairs_build.rst
   * - rcu_bank
     - back end on the frozen outline
     - 8110c0b
     - final views
     - -3.9 (finish)
     - -
     - +3.4
     - 0
     - 0
     - 14,760 die, 8,152 cells
     - repairs_build.rst
   * - rcu_sample
     - back end on the frozen outline
     - 8110c0b
     - final views
     - +10.0 (finish)
     - -
     - +4.5
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - repairs_build.rst
   * - rcu_bank
     - sign-off 9 (recorded)
     - 8110c0b
     - full sign-off, SIGNOFF PASS
     - +12.6
     - 0
     - +4.2
     - 0
     - 0
     - 14,760 die, 8,152 cells
     - repairs_build.rst
   * - rcu_bank
     - 1,000 ps round 1 and 1,000 ps sign-off 4 (recorded)
     - 8110c0b
     - full sign-off, SIGNOFF PASS; 76 cells swapped, none added or moved
     - +4.6
     - 0
     - +4.3
     - 0
     - 0
     - 14,760 die, 8,152 cells
     - repairs_build.rst
   * - rcu_sample
     - sign-off 9 (recorded)
     - 8110c0b
     - full sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - repairs_build.rst
   * - rcu_sample
     - 1,000 ps round 1 and 1,000 ps sign-off 3 (recorded)
     - 8110c0b
     - full sign-off, SIGNOFF PASS; 273 cells swapped, none added or moved
     - +5.2
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - repairs_build.rst
   * - rcu_top
     - place 40
     - 8110c0b
     - placement
     - +2.2
     - 0
     - -
     - -
     - -
     - 88,488 die
     - repairs_build.rst
   * - rcu_top
     - back end 15, route stage
     - 8110c0b
     - stopped at the -40 ps floor
     - -42.0 (global route)
     - -
     - +9.3
     - 0
     - -
     - 88,488 die
     - repairs_build.rst
   * - rcu_top
     - back end 16 (route floor -50 ps in make)
     - d1bd5eb
     - finish, 1,040 ps
     - -2.6 (finish estimate)
     - -
     - -
     - 0
     - 0
     - 88,488 die, 40,308 cells
     - repairs_build.rst
   * - rcu_top
     - sign-off 9 (recorded)
     - d1bd5eb
     - full sign-off, SIGNOFF FAIL: slew at 55 pins, one output path, IR drop 1.37% and 1.73%
     - -1.7 (one output path)
     - -1.7
     - +4.7
     - 0
     - 0 (183 windows)
     - 88,488 die, 40,308 cells
     - repairs_build.rst
   * - rcu_top
     - 1,000 ps round 1 on the unsigned 1,040 ps layout, timing run
     - d1bd5eb
     - ``--only timing``: fails slack and electrical; no full sign-off
     - -21.6
     - -66.0
     - +4.8
     - 0
     - -
     - 88,488 die
     - repairs_build.rst
   * - rcu_top
     - closing round 1, first form (cells kept out of the pin stretches), timing run
     - not committed
     - dropped: -54.6 ps setup, clock slew and taps fail
     - -54.6
     - -
     - -
     - -
     - 0
     - 88,488 die
     - repairs_build.rst
   * - rcu_top
     - closing round 1 (strap pair in the pin gaps, 25 cells added)
     - 66bb0ae
     - routed, 0 violations
     - +4.5 (estimate)
     - 0
     - +4.7
     - 0
     - 0
     - 88,488 die, 40,333 cells
     - repairs_build.rst
   * - rcu_top
     - sign-off 10 (recorded)
     - 66bb0ae
     - full sign-off, SIGNOFF PASS
     - +3.5
     - 0
     - +4.7
     - 0
     - 0 (183 windows)
     - 88,488 die, 40,333 cells
     - repairs_build.rst
   * - rcu_bank
     - 1,000 ps round 1 again and 1,000 ps sign-off 5 (recorded)
     - 66bb0ae
     - full sign-off, SIGNOFF PASS; the same 76 swaps and layout
     - +4.6
     - 0
     - +4.3
     - 0
     - 0
     - 14,760 die, 8,152 cells
     - repairs_build.rst
   * - rcu_sample
     - 1,000 ps round 1 again and 1,000 ps sign-off 4 (recorded)
     - 66bb0ae
     - full sign-off, SIGNOFF PASS; the same 273 swaps and layout
     - +5.2
     - 0
     - +4.6
     - 0
     - 0
     - 8,632 die, 30,970 cells
     - repairs_build.rst
   * - rcu_top
     - 1,000 ps round 1 (151 swaps, 1 buffer, 2 hold buffers off) and 1,000 ps sign-off 3, stopped after timing
     - b7b6453
     - SIGNOFF FAIL in its timing checks: ``scan_out[10]`` -16.1 ps
     - -16.1
     - -16.1
     - +0.4
     - 0
     - -
     - 88,488 die, 40,332 cells
     - repairs_build.rst
   * - rcu_top
     - 1,000 ps round 2 (3 swaps) and 1,000 ps sign-off 4 (recorded)
     - 259a9ac
     - full sign-off, SIGNOFF PASS
     - +5.0
     - 0
     - +0.4
     - 0
     - 0 (183 windows)
     - 88,488 die, 40,332 cells
     - repairs_build.rst

The function checks ran in a clean clone of commit 564739c under ``make ci``
(CI run of 564739c, 14 min 50 s on a shared machine): bench, coverage and
mutants pass at all three levels, with a throughput figure of 104.69. They ran
again in a clean clone of commit 3ac3007 with an empty HOME (CI run of
3ac3007, ``ci: 13 passed, 0 failed``, 10 min 26 s): coverage 100/100 at every
level, mutants 93.3/95.0 (bank), 100/85.0 (sampling) and 100/90.0 (top),
throughput 104.69; and in a clean clone of commit 7adabe2 (``ci: 13 passed,
0 failed``, 9 min 5 s). On the RTL of commit e2ff4af they ran in clean clones
of commits b75e19a (9 min 42 s), 9420c2a (10 min 41 s) and a2cd854 (12 min
11 s), each ``ci: 13 passed, 0 failed``, with coverage and mutants as before
and a throughput figure of 104.65. In clean clones with an empty HOME, CI
gave ``ci: 13 passed, 0 failed`` on commits 81fd120 (about 17 minutes),
0336a9d (about 16 minutes), ceec702 (16 min 46 s), b76cf1f (16 min 10 s),
aff5f7b (11 min 36 s), 0f297b5 (7 min 42 s), 4d1eaa3 (8 min 21 s) and 657b99e
(8 min 0 s). On the repaired RTL, CI gave ``ci: 13 passed, 0 failed`` in clean
clones with an empty HOME of commits d9ecb53 (about 10 minutes), 45fa136
(under 7 minutes), b7b6453 and 1f010d3 (about 7 minutes each).

The partitions' databases of bank sign-off 6 and sampling sign-off 6 were
built up to the route stage with the scripts of commit 2886d54 and finished
with the finish stage of commit f0a7cd9. Commit 3ac3007 changed the shared
scan and clock tree scripts in branches that only the top takes, but the
partitions' stage hashes include those files, so ``make`` builds the
partitions again from their scan stage.
