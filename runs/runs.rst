Runs
====

One line for each run that decided something. Slack figures are for
``clk`` at the slow corner. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - 001
     - c6fe840
     - synthesis, LANES 8
     - -118 (estimate)
     -
     -
     -
     -
     - 13,444
     - 79,276 cells
   * - 001
     - c6fe840
     - synthesis, LANES 4
     - -18 (estimate)
     -
     -
     -
     -
     - 9,040
     - 47,656 cells; LANES set to 4
   * - 002
     - after a1f9ad7
     - placement, with setup repair
     - +20 (before repair -61)
     - 0 (before repair -1.18)
     -
     -
     -
     - 7,658
     - 50,028 cells, floorplan check 32 of 32
   * - 003
     - after a1f9ad7
     - detailed route, first try
     - +10 (global route)
     - 0
     - +10 (global route)
     - 2 edges, 2 tracks
     - 1,477
     -
     - unrouted nets at the west-facing memory pins
   * - 003
     - after a1f9ad7
     - GDS
     - +19
     - 0
     - +8.5
     - 1 edge, 1 track
     - 0
     - 8,350
     - 57,317 cells, memories facing west moved 0.024 um east
   * - 004
     - after a1f9ad7
     - sign-off of run 003
     - +24.7
     - 0
     - +8.4
     -
     - 0
     - 8,350
     - SIGNOFF FAIL: electrical (scan_out buffers), goals (4 lanes), record
   * - 005
     - after a1f9ad7
     - GDS, slack and electrical checked
     - +18.8
     - 0
     - +3.5
     - 1 edge, 1 track
     - 0
     - 8,319
     - 57,093 cells, scan outputs buffered; other checks not run
   * - 006
     - d690812
     - GDS and whole sign-off
     - +19.6
     - 0
     - +13.9
     - 1 edge, 1 track
     - 0
     - 8,570
     - 59,751 cells; all checks pass but the 8-lane goals
   * - 007
     - f8b0665
     - GDS, whole sign-off, own checks, views
     - +19.6
     - 0
     - +13.9
     - 1 edge, 1 track
     - 0
     - 8,570
     - SIGNOFF OPEN: 28 checks pass, the 8-lane goals open; make signoff exits 0
   * - 008
     - after 44eb2a1
     - GDS, timing and layout checks
     - +16.9
     - 0
     - +14.2
     - 6 tracks (M6)
     - 0
     - 8,325
     - 56,681 cells, 5,358 hold buffers; chains in leaf order, memory clocks tapped, spare cells
   * - 009
     - after 44eb2a1
     - GDS, timing and layout checks
     - +23.9
     - 0
     - +13.3
     - 6 tracks (M6)
     - 0
     - 8,315
     - 56,465 cells, 5,077 hold buffers; memory clocks 25 ps ahead of their launch registers, clk skew 63.6 ps
   * - 010
     - 03a3ba3
     - GDS, whole sign-off, own checks, views (make signoff, clean clone)
     - +18.3
     - 0
     - +13.3
     - 5 tracks (M6)
     - 0
     - 8,318
     - SIGNOFF PASS, release 1.0; 56,552 cells, 5,180 hold buffers, 583 spare cells
   * - 011
     - f9a0832
     - GDS, whole sign-off, own checks, views (make signoff, clean clone)
     - +18.3
     - 0
     - +13.3
     - 5 tracks (M6)
     - 0
     - 8,318
     - SIGNOFF PASS and release bars pass, release 1.0; the same layout and figures as run 010
   * - 012
     - 476748c (working tree)
     - GDS, timing, logic and layout checks
     - +22.3
     - 0
     - +14.4
     - 3 tracks
     - 0
     - 8,371
     - fabric reset alone holds a cut or taken AHB transfer again; 56,905 cells
   * - 013
     - 28bdf67
     - GDS, whole sign-off, own checks, views (make signoff, clean clone)
     - +22.3
     - 0
     - +14.4
     - 3 tracks
     - 0
     - 8,371
     - SIGNOFF PASS and release bars pass, release 1.1; 56,905 cells, 5,860 hold buffers, 582 spare cells
   * - 014
     - 40e62f0
     - GDS, whole sign-off, own checks, views (make signoff, clean clone)
     - +22.3
     - 0
     - +14.4
     - 3 tracks
     - 0
     - 8,371
     - SIGNOFF PASS with the record check, release 1.1; the same layout and figures as run 013
   * - 015
     - 28bdf67 (run 013's sign-off folder)
     - power report read, no new layout
     - +22.3
     - 0
     - +14.4
     - 3 tracks
     - 0
     - 8,371
     - memory model 40.9 of 71.0 mW on the workload, 39.8 mW at its clock pins; gated estimate 5.7 mW
   * - 016
     - a0a89d8 (working tree)
     - GDS, timing, layout, power, IR and clock checks
     - +20.0
     - 0
     - +14.2
     - 2 tracks
     - not run
     - 8,105
     - memory clocks gated by request: memories 5.74 mW, power 35.6 mW; outline fixed by setting; 3,679 hold buffers
   * - 017
     - 9d0f64f
     - GDS, whole sign-off, own checks, views (make signoff, clean clone)
     - +20.0
     - 0
     - +14.2
     - 2 tracks
     - 0
     - 8,105
     - SIGNOFF PASS and release bars pass, release 1.2; power 35.6 mW, memories 5.74 mW, 3,679 hold buffers, 582 spare cells
   * - 018
     - 038eeab
     - GDS, whole sign-off, own checks, views (make signoff, clean clone)
     - +20.0
     - 0
     - +14.2
     - 2 tracks
     - 0
     - 8,105
     - SIGNOFF PASS with the record check, release 1.2; the same layout and figures as run 017
   * - 019
     - e98beb9 to 984e554
     - ECO 1 on release 1.2's routed database; sign-off without the bench; equivalence
     - +20.0
     - 0
     - +13.3, then +14.2
     - release 1.2's
     - 0
     - 8,105
     - TABLE from 8 spare cells, 0 cells added, moved or resized, 25 nets rerouted; one-step equivalence out of time, two-step proof passes
   * - 020
     - 984e554
     - GDS, ECO 1, whole sign-off of both releases, own checks, views (make signoff, clean clone)
     - +20.0
     - 0
     - +14.2
     - release 1.2's
     - 0
     - 8,105
     - SIGNOFF PASS for release 1.2 and release 1.3, release bars on 1.3; release 1.2's layout to the digit
   * - 021
     - f159081
     - GDS, ECO 1, whole sign-off of both releases, own checks, views (make signoff, clean clone)
     - +20.0
     - 0
     - +14.2
     - release 1.2's
     - 0
     - 8,105
     - SIGNOFF PASS with the record check for both releases; the same layouts and figures as run 020
   * - 022
     - a6fe512 to c0a52b8
     - ECO 2 on release 1.3's routed database; own checks; sign-off of the new configuration
     - +20.0
     - 0
     - +13.1
     - release 1.2's
     - 0
     - 8,105
     - TABLE flop at position 74 of hclk chain 18 (315 flops), 0 cells added, moved or resized, 4 nets rerouted; 29 checks pass, record missing
   * - 023
     - d83af7f
     - GDS, ECO 1, ECO 2, whole sign-off of the three releases, own checks, views (make signoff, clean clone)
     - +20.0
     - 0
     - +13.1
     - release 1.2's
     - 0
     - 8,105
     - SIGNOFF PASS for releases 1.2, 1.3 and 1.4, release bars on 1.4; releases 1.2 and 1.3 to the digit
   * - 024
     - 040e689, 5775412
     - synthesis, eight-lane derivative, before and after its timing changes
     - -173, -74 (estimates)
     -
     -
     -
     -
     - 13,444, 13,571
     - 79,194 and 79,591 cells; outline 239.76 by 119.88 um (52.1%) from the second
   * - 025
     - 3336627 and after
     - placement, eight-lane derivative, lanes in their bands
     - +17.0 (before repair -111.8)
     - 0
     -
     -
     -
     - 12,795
     - 84,586 cells; floorplan check 34 of 34, early sign-off and equivalence pass
   * - 026
     - after 52ffe0e
     - GDS, eight-lane derivative; slack, electrical, power and IR checked
     - +21.1
     - 0
     - +15.5
     - 6 tracks (M6)
     - 0
     - 13,544
     - 92,068 cells, 6,415 hold buffers; clk insertion 313.6 ps, skew 65.8 ps; IR 1.11%
   * - 027
     - f970da2, de70755
     - GDS, ECO 1 and ECO 2 of the released line, from an empty build folder
     - release 1.2's
     - 0
     - release 1.2's
     - release 1.2's
     - 0
     - 8,105
     - the five md5 sums of the released line recorded and matched on both commits; the check fails on a changed placement setting and on a changed RTL constant
   * - 028
     - 0b222b3, run 026's layout
     - GDS, eight-lane derivative; whole sign-off
     - +21.1
     - 0
     - +15.5
     - 6 tracks (M6)
     - 0
     - 13,544
     - SIGNOFF FAIL, 27 checks pass; crossings fail on a redundant reset term (fixed in cdda0c4), record missing
   * - 030
     - 66870e6 (run 029's derivative)
     - GDS, eight-lane derivative with the reset fix; whole sign-off, own checks
     - +26.0
     - 0
     - +15.4
     - 21 tracks (M6)
     - 0
     - 13,502
     - 27 checks pass, record missing (no --record); crossings pass; clk insertion 317.9 ps, skew 72.1 ps; 91,726 cells, 5,955 hold buffers
   * - 029
     - 6846f86
     - GDS of releases 1.2, 1.3, 1.4 and the derivative; whole sign-off of all four, own checks (make signoff, clean clone)
     - +26.0 (derivative)
     - 0
     - +15.4 (derivative)
     - 21 tracks (M6, derivative)
     - 0
     - 13,502 (derivative)
     - SIGNOFF PASS for all four configurations with --record; released line to the digit; 154 minutes
   * - 031
     - ea94096, run 029's layout
     - hold slack of the derivative, flow against sign-off, every endpoint at FF
     - 
     - 
     - +15.4
     - 
     - 
     - 
     - largest gap 13.4 ps under 40 ps of flow slack (scan links), so a margin of 14 ps; links between two clock leaves carry most scan-link buffers
   * - 032
     - 7739b64
     - sources and benches of the derivative (lock, design, bench, coverage, mutants)
     - 
     - 
     - 
     - 
     - 
     - 
     - a fourth extra bench shows mutant 3 on the RTL and fails on a hand-made copy; sign-off's flattened copy still cannot show it, 29 of 30 and 20 of 20
   * - 033
     - d536683, run 029's layout
     - hand-off views of the derivative and their checks
     - 
     - 
     - 
     - 
     - 
     - 
     - Liberty within 1.94 ps at SS, TT and FF, pin bands 19 of 19, extra benches pass on both netlists; release 1.4's views unchanged
   * - 034
     - 06e0f86
     - global routing, nine steps of the derivative's unit order; step 9 to GDS
     - +22.6 (step 9)
     - 0
     - +14.9 (step 9)
     - 0 (step 9; 21 tracks on M6 before)
     - 0
     - 
     - lane units on one side of each memory group, register columns, shared logic free, 10.8 um mid channel, padded scalar adders; 6,621 hold buffers at a 20 ps margin
   * - 035
     - 51e03ac
     - GDS of the derivative from the clock tree; slack, own checks, views
     - +21.1
     - 0
     - +10.6
     - 0
     - 0
     - 
     - hold margin 14 ps and chains gathered by clock leaf: 4,199 hold buffers, 1,047 on scan links; clk insertion 326.2 ps, skew 71.1 ps
   * - 036
     - 7096f65, release commit e57b160
     - GDS of releases 1.2, 1.3, 1.4 and 2.0; whole sign-off of all four with --record, own checks, the derivative's views (make signoff, clean clone); --release on the derivative
     - +21.1 (release 2.0)
     - 0
     - +10.6 (release 2.0)
     - 0
     - 0
     - 13,329 (release 2.0)
     - SIGNOFF PASS for all four configurations; released line to the digit; Liberty within 1.51 ps, pin bands 19 of 19; 160 minutes
   * - 037
     - 38a71e8, run 036's layout
     - release 2.0's routed layout timed at 0.909 ns, and the grade's first synthesis
     - -69.9 (at 0.909 ns)
     - -43.7
     - 
     - 
     - 
     - 
     - 1,330 clk register endpoints under 0 ps, 980 of them lane multipliers; no port, memory, clock gate or crossing; +21.14 ps at 1.0 ns against sign-off's +21.1
   * - 038
     - 535eced
     - bench runs of the grade and release 2.0 on the RTL at 1.0 and 0.909 ns, port traces compared
     - 
     - 
     - 
     - 
     - 
     - 
     - all 22 pairs of traces equal cycle for cycle; the ahb and commit runs fail at 0.909 ns on both; flops fit 32 chains
   * - 039
     - d8b607f
     - the locked bench's two failures at 0.909 ns traced
     - 
     - 
     - 
     - 
     - 
     - 
     - both are timing assumptions of the bench, not design faults; ahb fails at 48 of 112 periods from 0.880 to 1.100 ns, commit below about 0.95 ns
   * - 040
     - 61d0f7a, step C of run 041
     - the grade's views and own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - Liberty within 1.72 ps, pin file equal to release 2.0's, pin bands 19 of 19; with no setting the changed scripts give release 2.0's views byte for byte
   * - 041
     - 1cd65c8
     - the grade's layout: six steps judged at global routing, step F to GDS, whole sign-off, own checks and views
     - +14.9 (0.909 ns)
     - 0
     - +11.0
     - 0 (step F; 1 to 3 edges before)
     - 0
     - 13,653
     - scalar unit padded by two sites, mid-height channel two rows taller a side; SLVT 12.1%; 3,954 hold buffers; every check passes but the bench runs of run 039
   * - 042
     - de39b0c, moved to fca8bbb for the grade's sign-off
     - GDS of releases 1.2, 1.3, 1.4, 2.0 and the grade; whole sign-off of all five with --record, own checks, views (make signoff, clean clone beside the lock)
     - +14.9 (grade at 0.909 ns)
     - 0
     - +11.0 (grade)
     - 0
     - 0
     - 13,653 (grade)
     - SIGNOFF PASS for four configurations, SIGNOFF OPEN for the grade (the bench runs of run 039 pending); released line to the digit, seven sums; 227 minutes
   * - 043
     - 88a072e, 16f45d7
     - the grade's bench correction: sweep of 112 periods on both RTLs, port comparison, three faults, the review's fixes; peak memory of the 4-lane and grade sign-off runs
     -
     -
     -
     -
     -
     -
     - ahb and commit pass at 112 of 112 periods on both RTLs after the correction (64 and 78 before); 22 of 22 port traces equal; every fault fails the bench; 4-lane sign-off run peaks at 15.9 GB
   * - 044
     - 16f45d7
     - GDS of releases 1.2, 1.3, 1.4, 2.0 and the grade, whole sign-off of all five, own checks, views (make signoff, clean clone beside the lock); the grade's --release run and its --record run
     - +14.9 (grade at 0.909 ns)
     - 0
     - +11.0 (grade)
     - 0
     - 0
     - 13,653 (grade)
     - SIGNOFF PASS for all five, the grade on the corrected bench (coverage 99.8% and 99.2%, mutants 29 of 30 and 20 of 20, three faults caught); released line to the digit, seven sums; peaks 12.6 to 15.7 GB; 162 minutes; the grade's release bars pass (mutants 27 of 30 by the main bench, mutant 3 unproved), its record unchanged
   * - 045
     - 81877e2, 409b6e1, dd17b67
     - the port mend and the synchronizer pairs: the reset-entry bench before and after, the pair check on the released layouts, the three blocks laid out again and judged at global routing, their record runs
     - +28.6 (4 lanes), +26.8 (8 lanes), +15.1 (grade at 0.909 ns)
     - 0
     - +13.3, +2.4, +12.0
     - 0
     - 0
     - 8,116, 13,306, 13,652
     - bench fails 20 errors at each level before the mend, passes after; pairs split 10, 10 and 7 of 10 in releases 1.4, 2.0 and 2.1, none now; every unit kept lost 2,000 same-leaf links and left a track over capacity in both eight-lane layouts, so only synchronizer pairs stay together; the eight-lane scalar unit padded by two sites
   * - 046
     - 795da78
     - GDS of releases 1.5, 2.2 and 2.3, whole sign-off of all three with the release bars, own checks, views (make signoff SIGNOFF_FLAGS=--release, clean clone beside the lock)
     - +28.6, +26.8, +15.1 (grade at 0.909 ns)
     - 0
     - +13.3, +2.4, +12.0
     - 0
     - 0
     - 8,116, 13,306, 13,652
     - SIGNOFF PASS for all three at the release bars; six released sums rebuilt to the digit; synchronizer pairs 10 of 10 whole on each; mutants by the main bench 29 of 30, 28 of 30 and 28 of 30; peaks 11.7, 17.4 and 17.6 GB; 112 minutes
