place-04: the top's core_clk logic kept in the centre during global placement
===========================================================================

``cts-04`` found that five slice 3 flags (``u_tap.east_valid[7:4]``,
``u_config.cfg_valid[3]``) were left by global placement over slice 2 and
put in the east channel by the legalizer, 100 um from the centre's tree,
where they made the tail of the top-to-slice skew. The fix asked for was a
region by instance, not a move after placement.

Runs
----

Each trial ran ``flow/scripts/global_place.tcl`` on the scan netlist of
the rebuilt release 1.0 top (``budget-01``, ``scan_swap.odb`` at 3cf82e5),
at 6 threads, outside make.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - as in release 1.0 (strip and channels blocked)
     - 6 core_clk registers outside the centre after global placement: the
       five flags of ``cts-04`` at x = 317.6 to 357.9 um (over slice 2) and
       ``u_tap.west_valid[0]`` at x = 158.7 um (over slice 1). The new check
       at the end of the stage stops the run on them.
   * - a region by instance: ``odb::dbRegion_create`` over the centre, a
       group with every standard cell but the tod_clk side (14,968 cells;
       157 outside)
     - the placer stops: it counts the area outside the region as fixed
       area inside it (region 6,471.7 um2, fixed 36,932.9 um2, utilization
       -8.0%), GPL-0302, then GPL-0305 (diverged)
   * - the placer's core set to the centre while global placement runs
       (``dbBlock setCoreArea``), the rows outside it held back
     - the placer stops: GPL-0120, a slice is wider than that core
   * - the same core widened over slices 1 and 2 by what the slice's width
       needs and 1 um (x = 189.49 to 281.67 um), rows outside the centre held
       back, core and rows restored after
     - 0 core_clk registers or gates outside the centre; the placer's last
       HPWL 187,880 um against 195,521 um; 254 tod_clk cells moved to the west strip
       after it (325 in release 1.0, whose timing-driven repair made other
       buffers)

What it decided
---------------

The last trial is in release 1.1 (0f1d0ec). It is not a region by
instance: every cell of the top is confined to the centre (the tod_clk
side is moved to the west strip after it, as before), since the placer's
regions cannot be used with four slices outside the region. A cell placed
over the 8.2 um of slice 1 or 2 inside the widened core is legalized into
the centre, whose rows are the nearest. ``tests/check_floorplan.tcl`` now
fails a placed top with a core_clk register or gate outside the centre,
and failed on a copy of the last trial's placed top with one ``u_config``
register moved into the east channel (the case of ``make
check-floorplan-negative``), passing the trial itself. On the rebuilt
release 1.0 top's placed database it names the five flags of ``cts-04`` at
x = 363.80 um.
