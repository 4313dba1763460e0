Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - func WNS
     - func TNS
     - hold WNS
     - Overflow
     - DRC
     - Area (die)
   * - ``place-01``
     - work tree before 4aa036a, 32 lanes
     - slice
     - detailed placement
     - -60.8 ps
     - -10.99 ns
     - +12.1 ps
     - not routed
     - not routed
     - 89.9 x 89.9 um
   * - ``place-01``
     - work tree before 4aa036a, 32 lanes
     - top
     - detailed placement
     - -73.9 ps
     - -6.06 ns
     - +11.9 ps
     - not routed
     - not routed
     - 496.8 x 92.3 um
   * - ``place-02``
     - 4f08496
     - slice
     - detailed placement
     - +19.4 ps
     - 0
     - +11.9 ps
     - not routed
     - not routed
     - 90.2 x 90.2 um
   * - ``place-02``
     - 4f08496
     - top
     - detailed placement
     - +16.2 ps
     - 0
     - +10.7 ps
     - not routed
     - not routed
     - 460.4 x 92.6 um
   * - ``place-03``
     - 0f04a85
     - top
     - detailed placement
     - +15.9 ps
     - 0
     - +11.9 ps
     - not routed
     - not routed
     - 462.0 x 92.6 um
   * - ``route-01``
     - 043533b
     - slice
     - GDS, sign-off
     - -43.4 ps
     - -3.92 ns
     - +5.7 ps
     - 0
     - 0 (router), 0 judged
     - 90.2 x 90.2 um
   * - ``route-02``
     - c0b52c6
     - top
     - GDS (route stopped), sign-off
     - -93.6 ps
     - -5.14 ns
     - -13.3 ps
     - 0
     - 8,724 (router), 114 shorts
     - 462.0 x 92.6 um
   * - ``route-03``
     - 8cfa548
     - slice
     - GDS, sign-off (rebuilt from an empty build)
     - -43.4 ps
     - -3.92 ns
     - +5.7 ps
     - 0
     - 0 (router), 0 judged
     - 90.2 x 90.2 um
   * - ``route-03``
     - 6cfb749
     - top
     - GDS (16 route rounds), sign-off
     - -103.7 ps
     - -5.57 ns
     - -11.6 ps
     - 0
     - 479 (router), 68 judged, 56 shorts
     - 462.0 x 92.6 um
   * - ``eco-01``
     - b5dd801 work tree
     - slice
     - repair on the routed slice, route failed
     - -43.4 ps before
     - -3.92 ns before
     - +5.7 ps before
     - none
     - 504,803 after one round
     - 90.2 x 90.2 um
   * - ``eco-02``
     - 8cfa548 work tree
     - slice
     - repair on the routed slice, full reroute, stopped
     - -43.4 ps before
     - -3.92 ns before
     - +5.7 ps before
     - none
     - 109 after 23 rounds, stopped
     - 90.2 x 90.2 um
   * - ``cts-02``
     - 35aef26 and its work trees
     - top
     - global route (route-03 slice views)
     - -45.8 ps (estimate)
     - -0.09 ns (estimate)
     - +13.6 ps (estimate)
     - 0
     - not routed in the flow
     - 462.0 x 92.6 um
   * - ``rc-01``
     - 8cfa548 database
     - slice
     - correlation on the routed slice
     - -51.3 ps estimate, -43.4 sign-off
     - -3.37 ns estimate
     - +9.4 ps estimate
     - not run
     - not run
     - 90.2 x 90.2 um
   * - ``route-04``
     - 35aef26
     - slice
     - detailed route stopped at 1 marker after 46 rounds
     - +5.8 ps at global route (estimate)
     - 0 (estimate)
     - +13.5 ps (estimate)
     - 0
     - 1 (router)
     - 90.2 x 90.2 um
   * - ``route-04``
     - 35aef26 (cts-02 database, route-03 slice views)
     - top
     - detailed route, 16 rounds, scratch
     - not read
     - not read
     - not read
     - 0
     - 29 (router)
     - 462.0 x 92.6 um
   * - ``eco-03``
     - 882bb63 work tree (route-03 database)
     - slice
     - repair on the routed slice, changed nets rerouted among held wires, stopped in round 3
     - -43.4 ps before
     - -3.92 ns before
     - +5.7 ps before
     - none
     - 2,843 after round 3's eighth iteration, stopped
     - 90.2 x 90.2 um
   * - ``route-05``
     - 1b4f3ea, empty build
     - slice
     - GDS, sign-off (failed only on two stale pending rows)
     - +30.5 ps
     - 0
     - +1.0 ps
     - 0
     - 0 (router), passed
     - 90.2 x 90.2 um
   * - ``route-05``
     - 1b4f3ea, empty build
     - top
     - GDS, sign-off (netlist unreadable: cell and net of one name)
     - +18.5 ps
     - 0
     - +4.4 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``route-06``
     - c8d8a3f (route-05's build, stages rerun by content)
     - slice
     - GDS, SIGNOFF PASS
     - +30.5 ps
     - 0
     - +1.0 ps
     - 0
     - 0 (router), passed
     - 90.2 x 90.2 um
   * - ``route-06``
     - c8d8a3f (route-05's build, stages rerun by content)
     - top
     - GDS, SIGNOFF OPEN (clock slew, 24 slew pins)
     - +19.6 ps
     - 0
     - +2.7 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``cts-03``
     - 9d7029c work tree (route-06 placement and slice views)
     - top
     - detailed route (trial, 16 rounds), sign-off parasitics, clocks,
       slack and electrical only
     - +23.2 ps
     - 0
     - +4.3 ps
     - 0
     - 0 (router), DRC not run
     - 462.0 x 92.6 um
   * - ``a1-03``
     - 28f00cd to 0f014eb (route-06 A0)
     - slice A1
     - ECO, views, router check; frozen alone
     - not timed
     - not timed
     - not timed
     - 0 (ECO route)
     - 0 new markers, layers below M2 equal
     - 90.2 x 90.2 um
   * - ``a1-03``
     - 28f00cd to 0f014eb (route-06 A0)
     - top A1
     - ECO and splice; stopped at 4 new router markers
     - not timed
     - not timed
     - not timed
     - 0 (ECO route)
     - 4 new markers
     - 462.0 x 92.6 um
   * - ``route-07``
     - 23adcc5, empty build
     - slice
     - GDS, SIGNOFF PASS; A1 SIGNOFF PASS
     - +30.5 ps
     - 0
     - +1.0 ps
     - 0
     - 0 (router), passed
     - 90.2 x 90.2 um
   * - ``route-07``
     - 23adcc5, empty build
     - top
     - GDS, SIGNOFF OPEN (8 slew pins); A1 stopped at 1 new router marker
     - +23.2 ps
     - 0
     - +4.3 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``a1-04``
     - 9f3bc48 rebuilt, A1 at d9bba09
     - top A1
     - ECO, splice, router check
     - not timed
     - not timed
     - not timed
     - 0 (ECO route)
     - 0 new markers (116 before and after)
     - 462.0 x 92.6 um
   * - ``slew-01``
     - 456ea8e stage on 9f3bc48's tree
     - top
     - global route to final (trial), OpenROAD extraction
     - +24.8 ps
     - 0
     - +3.5 ps
     - 0
     - 0 (router), DRC not run
     - 462.0 x 92.6 um
   * - ``cts-04``
     - 9f3bc48 with trial placement and offset scripts
     - top
     - global placement to final (trial), targets only
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router), DRC not run
     - 462.0 x 92.6 um
   * - ``route-08``
     - 456ea8e, empty build
     - slice
     - GDS, SIGNOFF PASS; A1 SIGNOFF PASS
     - +30.5 ps
     - 0
     - +1.0 ps
     - 0
     - 0 (router), passed
     - 90.2 x 90.2 um
   * - ``route-08``
     - 456ea8e, empty build
     - top
     - GDS, SIGNOFF FAIL (1 slew pin); A1 SIGNOFF FAIL; flat hold -1.1 ps
     - +24.8 ps
     - 0
     - +3.5 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``route-09``
     - 2f5dd5a on 9f3bc48's build (release 1.0)
     - slice
     - SIGNOFF PASS; A1 SIGNOFF PASS
     - +30.5 ps
     - 0
     - +1.0 ps
     - 0
     - 0 (router), passed
     - 90.2 x 90.2 um
   * - ``route-09``
     - 2f5dd5a on 9f3bc48's build (release 1.0)
     - top
     - SIGNOFF OPEN (8 slew pins); A1 SIGNOFF OPEN (the same)
     - +23.2 ps
     - 0
     - +4.3 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``slew-02``
     - 53096e4 stage on route-09's databases
     - top
     - slew repair by SLVT swap on the routed database, then final and GDS; sign-off of the top
     - +23.2 ps
     - 0
     - +4.3 ps
     - 0
     - 0 (router), passed; no wire changed
     - 462.0 x 92.6 um
   * - ``eco-04``
     - 53096e4 stage output, copies
     - top
     - wire comparison of the slew repair, and its negative case (one net rerouted among held wires)
     - not timed
     - not timed
     - not timed
     - 0 (one net routed)
     - 0 (one-net route)
     - 462.0 x 92.6 um
   * - ``slew-03``
     - 53096e4 with a transition limit on the slice views' inputs (trial)
     - top
     - floorplan to GDS at 4 threads, sign-off of the top (1 slew pin over; levels and record fail by set-up)
     - +19.8 ps
     - 0
     - +3.0 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``route-10``
     - 53096e4, empty build (release 1.0)
     - slice
     - SIGNOFF PASS; A1 SIGNOFF PASS
     - +30.5 ps
     - 0
     - +1.0 ps
     - 0
     - 0 (router), passed
     - 90.2 x 90.2 um
   * - ``route-10``
     - 53096e4, empty build (release 1.0)
     - top
     - SIGNOFF PASS; A1 SIGNOFF PASS
     - +23.2 ps
     - 0
     - +4.3 ps
     - 0
     - 0 (router), passed
     - 462.0 x 92.6 um
   * - ``budget-01``
     - 3cf82e5, empty build (release 1.0 rebuilt)
     - slice, top
     - final; the slice pins' context
     - slice +30.5 ps, top +23.2 ps (flow's report)
     - 0
     - +1.0 ps slice (flow's report)
     - 0
     - not run
     - as ``route-10``
   * - ``place-04``
     - 3cf82e5 scan netlist, trial scripts
     - top
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 462.0 x 92.6 um
   * - ``cts-05``
     - 3cf82e5 placement, trial scripts
     - top
     - global route (trials 3 and 4)
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - not routed
     - 462.0 x 92.6 um
   * - ``slew-04``
     - 0f1d0ec script on the rebuilt release 1.0 top
     - top
     - slew repair's find step
     - +23.2 ps (the step's own reading)
     - 0
     - not run
     - 0
     - not run
     - 462.0 x 92.6 um
   * - ``route-11``
     - 0f1d0ec, empty build
     - slice
     - final; sign-off not run (its SDC fails ``sdc``)
     - +32.9 ps (flow's report)
     - 0
     - +0.6 ps (flow's report)
     - 0
     - not run
     - 90.2 x 90.2 um
   * - ``route-11``
     - 0f1d0ec, empty build
     - top
     - detailed route, unfinished at 20:12
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - 1,971 markers in the router's latest iteration
     - 462.0 x 92.6 um
   * - ``route-12``
     - 8d464de, empty build
     - slice
     - global route, stopped
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - not routed
     - 90.2 x 90.2 um
   * - ``route-13``
     - 32f8f5c, empty build
     - slice
     - final, views
     - +24.7 ps (flow's report)
     - 0
     - +4.6 ps (flow's report)
     - 0
     - 0 after 7 rounds
     - 90.2 x 90.2 um
   * - ``route-13``
     - 32f8f5c, empty build
     - top
     - clock offsets, stopped
     - +28.2 ps (slew repair stage)
     - not read
     - not read
     - 0
     - 0 after 9 rounds
     - 462.0 x 92.6 um
   * - ``place-05``
     - 3cf82e5's global placement and tree on cb3d414's slice views
     - top
     - detailed route
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - 0 after 7 rounds (8,540, 1,803, 1,526, 141, 39, 2, 2)
     - 462.0 x 92.6 um
   * - ``place-05``
     - c71c605 (channel mouths), cb3d414's slice views
     - top
     - detailed route, stopped
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - 4,193 after 3 rounds (10,980, 4,760)
     - 462.0 x 92.6 um
   * - ``place-05``
     - 32f8f5c (fabric band at 75%), cb3d414's slice views
     - top
     - detailed route
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - 36 after 9 rounds (8,864, 2,544, 2,081, 197, 93, 81, 81, 38); stopped
     - 462.0 x 92.6 um
   * - ``cts-06``
     - 149628e's tree stage on ``route-13``'s placement (first trial)
     - top
     - targets on the final database
     - -28.7 ps (slew repair stage)
     - not read
     - -13.9 ps (offset stage)
     - 0
     - 0 after 8 rounds
     - 462.0 x 92.6 um
   * - ``cts-06``
     - as above, trunk rule without widths
     - top
     - targets on the final database
     - +27.5 ps (slew repair stage)
     - not read
     - +6.3 ps (offset stage)
     - 0
     - 0 after 8 rounds
     - 462.0 x 92.6 um
   * - ``cts-06``
     - as above, trunk rule of double width on M4 to M7
     - top
     - detailed route, stopped
     - not timed in func
     - not timed in func
     - not timed in func
     - 0
     - 32 after 8 rounds (30 ``Rect Only`` on M5)
     - 462.0 x 92.6 um
   * - ``route-14``
     - 149628e, empty build
     - slice
     - sign-off (PASS)
     - +24.7 ps
     - 0
     - +4.6 ps
     - 0
     - 0 after 7 rounds
     - 90.2 x 90.2 um
   * - ``route-14``
     - 149628e, empty build
     - top
     - sign-off (FAIL: slack, ir)
     - +22.9 ps (output -28.1 ps)
     - -28.1 ps (output)
     - -13.9 ps
     - 0
     - 0 after 8 rounds
     - 462.0 x 92.6 um
   * - ``cts-07``
     - 293889c's top from the floorplan, ``route-14``'s slice (first trial)
     - top
     - sign-off's slack, ir, electrical on the final database
     - -19.4 ps
     - -26.1 ps
     - +1.7 ps
     - 0
     - 0 after 9 rounds
     - 462.0 x 92.6 um
   * - ``cts-07``
     - 26a1c8c's top from the tree stage (second trial)
     - top
     - sign-off's slack, ir, electrical on the final database
     - +12.8 ps
     - 0
     - +4.3 ps
     - 0
     - 0 after 7 rounds
     - 462.0 x 92.6 um
   * - ``route-15``
     - 26a1c8c, empty build
     - slice
     - sign-off (PASS)
     - +24.7 ps
     - 0
     - +4.6 ps
     - 0
     - 0 after 7 rounds
     - 90.2 x 90.2 um
   * - ``route-15``
     - 26a1c8c, empty build
     - top
     - sign-off (PASS)
     - +12.8 ps
     - 0
     - +4.3 ps
     - 0
     - 0 after 7 rounds
     - 462.0 x 92.6 um
   * - ``route-16``
     - f65cbe4 (build begun empty at d60ede6)
     - slice
     - sign-off (PASS)
     - +24.7 ps
     - 0
     - +4.6 ps
     - 0
     - 0 after 7 rounds
     - 90.2 x 90.2 um
   * - ``route-16``
     - f65cbe4 (build begun empty at d60ede6)
     - top
     - sign-off (PASS)
     - +15.8 ps
     - 0
     - +5.4 ps
     - 0
     - 0 after 9 rounds
     - 462.0 x 92.6 um
   * - ``route-17``
     - d039e4c (build begun empty at 708015d)
     - slice
     - sign-off (PASS)
     - +24.7 ps
     - 0
     - +4.6 ps
     - 0
     - 0 after 7 rounds
     - 90.2 x 90.2 um
   * - ``route-17``
     - d039e4c (build begun empty at 708015d)
     - top
     - sign-off (PASS)
     - +26.6 ps
     - 0
     - +4.4 ps
     - 0
     - 0 after 5 rounds
     - 462.0 x 92.6 um

Timing of the place runs is at SS with placement parasitics and ideal
clocks, scan ports held as in sign-off. Hold with ideal clocks says little
before the tree is built. Timing of the route runs is sign-off's, setup at
SS in func and hold at FF.
