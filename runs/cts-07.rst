cts-07: slice 3's trunk straight across slice 2, and the row between the buffers
================================================================================

Part of the fourth attempt at the skew between the top's registers that
face a slice and the slice's own port registers (at most 30 ps), and the
fix of the two misses that failed ``route-14``'s top: ``slack`` (slice 3's
clock pin 40 ps late) and ``ir`` (2.16% against 2%).

Causes
------

- Slice 3's trunk crosses slice 2 with no repeater between
  ``clock_trunk_repeater_u_slice3_0`` (252.2, 27.3 um) and ``_1`` (363.8,
  27.8 um). Its guides in ``route-14``'s global route ran down the centre's
  east edge on M5 to the gcell row below the slices (y 0.57 to 1.14 um),
  east on M6 under slice 2 and up the channel on M7: 159 um of wire for
  111, 40.3 fF and 2.49 kohm extracted. We read this as the router's
  two-dimensional first pass, which adds up the horizontal layers: below
  the slices M2, M4 and M6 are free, over them M6 alone, while the M6 rows
  over slice 2 near the trunk held only one to three other guides.
- The one row left between the credit and scale buffers (y 46.17 um, the
  gap is 2.49 um and each halo 1.08 um) crosses each buffer pair. There the
  buffer grid replaces the core's M5 straps, whose stubs in the gap reach
  no M6 strap, so the row's rails are fed only from the straps beside the
  pair, 16 um apart. The tree's centre buffers sat in that row
  (``clkbuf_leaf_5_core_clk_regs``, ``clock_memory_buffer_10`` at 224.4 and
  225.2 um), the worst points of both supplies.

Fixes
-----

- 293889c, ``flow/scripts/floorplan_top.tcl``: the buffers' halos grow in
  y to half the gap while ``cut_rows`` runs (it takes each instance's own
  halo), so the row is cut over each pair, and go back to 1.08 um after it.
  390,765 sites against 393,105.
- 293889c, ``flow/scripts/global_route.tcl``: after the global route, each
  trunk net that spans a slice gets a straight guide on M6, in the gcell
  row near its pins with the fewest M6 guides of other nets and no M6
  strap, with pin stacks and M5 legs at both ends. The detailed route
  follows it.
