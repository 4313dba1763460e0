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

Timing is at SS with placement parasitics and ideal clocks, scan ports held
as in sign-off. Hold with ideal clocks says little before the tree is built.
