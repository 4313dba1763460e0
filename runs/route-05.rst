route-05: scan order, hold cells and the middle channel
=======================================================

Three causes were found by reading route-04 and the experiments of this
run, and each was fixed in the flow before ``make -j2 signoff NUM_CORES=8``
ran from an empty build in a clean clone of commit 1b4f3ea.

Causes and fixes
----------------

- **Scan chains.** ``scan_stitch.tcl`` meant to split each domain's flops
  into horizontal bands by y, but sorted them by x (``lsort -index 1`` on
  ``{flop x y}``). Each chain ran across a vertical band of the full core
  height, so consecutive flops were 24 um apart on average. The bands are
  now sorted by y, and each band is taken in strips of about 2.4 um, in
  turn from the side of its scan_in pin. Measured on the route-04
  global-placement databases (sum of driver-to-SI distances):

  .. list-table::
     :header-rows: 1

     * - Level
       - Scan wire before
       - After
       - Mean hop, longest hop after
     * - slice
       - 101.2 mm
       - 6.4 mm
       - 1.5 um, 23.2 um
     * - top
       - 96.2 mm
       - 5.8 mm
       - 1.9 um, 91.2 um

- **Gate copies in the slice.** All 12 markers left by route-04's scratch
  slice route lay on M3 beside the grid's via stacks, each among two or
  three copies of a queue entry's clock gate and their BUFx12f trees (one
  copy drove a single register through two BUFx12f). The copies are now
  made at the top only (commit 6309a3d).
- **Hold cells on scan stems.** With short hops, the SI pins need hold
  delay, and the repair put its delay cells on the register's output net,
  which the hop shares with the functional loads. At the top one output
  (``qm_scale_data[139]``) carried two HB4 cells (242 ps at SS) for the next
  register's SI and missed setup by 21.8 ps at global route. After each
  hold repair the other loads of a chain that ends on an SI pin now go back
  to the stem, and a second repair gives them their own cells
  (``open.tcl``). At the top's clock-tree stage 122 loads moved and the
  second repair added 8 cells; setup at global route went from -21.8 to
  +24.1 ps. A 40 ps setup margin on hold repair (6309a3d) did not by itself
  keep one HB4 off the slice's gradient path.
- **The middle channel of the top.** The top's last 29 router markers of
  cts-02 lay where scale buffers 1 and 2 face each other with about 200
  pins each across 9.5 um. That channel is now 14.3 um and the other two
  inner channels 7.1 um, so each pin edge has the same width (fdde96a).
- The top's global-route repair keeps 30 ps of setup (10 in the slice),
  since the fitted layer RC read its worst path 21 ps early (rc-01).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Violations after round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Time, peak memory
   * - slice, route-04
     - 22,595
     - 9,027
     - 9,433
     - 2,722
     - 1,484
     - 814
     - 556
     - stopped at 1 after 46 rounds, about 22 GB
   * - slice, route-05
     - 10,343
     - 2,145
     - 1,887
     - 44
     - 5
     - 5
     - 0
     - about 22 min at 8 threads
   * - top, cts-02 (route-03 views)
     - 11,715
     - 3,588
     - not recorded
     - 592
     - not recorded
     - not recorded
     - 182
     - 29 after 16 rounds
   * - top, route-05
     - 8,415
     - 1,692
     - 1,444
     - 121
     - 7
     - 3
     - 0
     - about 19 min at 8 threads

A scratch route of the slice at 23217d0 (before the stem fix, 8 threads)
ended at 0 in the same 7 rounds in 21.7 minutes with a peak of 10.8 GB, and
a scratch route of the top at 4 threads on the route-03 slice views ended
at 0 in 7 rounds in 39.5 minutes (11.1 GB).

Sign-off
--------

``signoff run`` on the slice passed every check but two, slack and
electrical, which failed only because their pending rows still stood
("nothing fails under the pending row cge_slice:slack: remove the row").

.. list-table::
   :header-rows: 1

   * - Figure
     - slice route-03
     - slice route-05
     - top route-03
     - top route-05
   * - setup WNS at SS, func
     - -43.4 ps (343 endpoints)
     - +30.5 ps
     - -103.7 ps (245)
     - +18.5 ps
   * - hold WNS at FF, func
     - +5.7 ps
     - +1.0 ps
     - -11.6 ps (38)
     - +4.4 ps
   * - slew misses at SS
     - 396
     - 0
     - 245
     - 17 (worst 400 ps)
   * - port skew at SS
     - passed
     - 18.0 ps
     - 67.3 ps
     - 42.9 ps (at most 44.4)
   * - clock slew at TT
     - passed
     - 45.3 ps
     - 135 ps (65 pins)
     - 120.8 ps (31 pins)
   * - router violations, judged DRC, LVS
     - 0, passed, passed
     - 0, passed, passed
     - 479, 68, 56 shorts
     - 0, passed, passed
   * - static IR drop
     - 0.21%
     - 0.21%
     - 3.87%
     - not measured
   * - die area
     - 8,132 um2
     - 8,132 um2
     - 42,783 um2
     - 42,783 um2

The top failed for a reason of its own: the clock tree's root delay
buffers took the names of their nets (``clock_root_delay8116`` both a cell
and a net), so every reader of the Verilog netlist stopped (gatesim,
equiv, rtl, structure, crossings, power, IR), the SPEF lost the two nets,
and our scan shift and flat timing failed the same way. ``targets``
measured the top's port registers against the slices' at 81 to 91 ps at
SS (at most 30), since the trunk balanced the slices to the middle of the
view's clock paths (190.6 ps) while their port registers lag the pin by
217 to 236 ps. Both are fixed in c8d8a3f (route-06), together with a check
in ``final.tcl`` that fails on an instance named as a net (it fails on
this run's top database).
