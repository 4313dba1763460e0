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

First trial (293889c)
---------------------

293889c's top on ``route-14``'s slice (the slice's scripts had not
changed), from the floorplan to the final stage by make, 8 threads, beside
other runs (load average up to 18 on 15 cores). The trunk crossings took
their straight guides, and the detailed route ended clean after 9 rounds
(9,044, 2,443, 2,051, 213, 92, 8, 5, 5, 0 markers). Extracted at SS
(``final.spef``):

.. list-table::
   :header-rows: 1

   * - Net
     - ``route-14``
     - first trial
   * - ``clock_trunk_u_slice3_0``
     - 40.3 fF, 2.49 kohm
     - 14.2 fF, 1.62 kohm
   * - ``clock_trunk_u_slice0_0``
     - not read
     - 22.0 fF, 1.78 kohm

Sign-off's ``ir`` check on it (``--only``) read 1.56% on VDD and 1.49% on
VSS, at the register files, and ``electrical`` passed. ``slack`` failed on
one path: setup -19.4 ps at SS from ``u_core_reset_sync.stage2_q`` to
``u_slice3/core_rst_n`` (2 endpoints). The global route stage's repairs
had timed slice 3's trunk on the router's own route, which still went by
the strip below the slices (27.3 fF in the stage's estimate), so slice 3's
clock read late there and the path was not repaired. Read again in a new
session from the saved guides, the same estimate gave 21.5 fF and -18.4 ps
on that path. ``read_guides`` could not serve, since it turns off the
estimate from the router's routes.

The clock offset stage wanted each slice pin 12.8 to 25.7 ps earlier
(route-14: 22.6 to 30.0 ps for slices 0 to 2), and the swaps of slices 1
and 2 were taken back for hold (-0.7 and 6.8 ps against 10). ``make
targets`` read 23.2, 36.0, 39.5 and 20.2 ps at SS for slices 0 to 3.

A ``make signoff`` of 293889c from an empty build, started when the
trunks were seen straight at global route, was stopped in the top's
placement when this trial showed the setup miss.

Second fix (26a1c8c)
--------------------

- ``flow/scripts/global_route.tcl``: the strips above and below the slices
  get no capacity on M2 to M7 while the router runs (region adjustments of
  1.0), so its own route of each crossing runs over the slice and the
  repairs time it as routed. The straight guides stay.
- ``flow/scripts/cts.tcl``: the tree stage set each slice's port registers
  (pin plus the view's longest insertion) on its facing registers' mean,
  within half a delay buffer. After the route, the offset stage found them
  18 to 37 ps later than that, 28 ps on average over seven slices
  (``route-14``'s slices 0 to 2 and the first trial's four): extracted,
  the facing registers come about 40 ps earlier than in the placement
  estimate and the trunks only 15 to 25 ps. The stage now aims each slice
  28 ps early, so the hold repairs after it see the pins where the route
  will put them, and the offset stage is left with small shifts.

Second trial (26a1c8c)
----------------------

26a1c8c's top from the tree stage, on the first trial's placement, by
make, 8 threads, beside other runs. The tree took one more delay buffer at
its root (facing registers' mean 429.5 ps against 412.8 ps in the
estimate), and left slices 0 to 3 20.3, 26.4, 22.8 and 22.5 ps early. The
router's own routes of the two crossings ran 137.9 and 141.4 um on M5 to
M7. The detailed route ended clean after 7 rounds (8,777, 2,385, 2,046,
165, 100, 6, 0). Slice 3's crossing read 19.8 fF and 1.53 kohm, slice 0's
22.4 fF and 1.78 kohm.

The offset stage wanted the pins moved by -2.5, -2.1, -3.3 and +0.8 ps, and
kept every slice's swaps (hold at the slices' pins 44.5, 21.6, 15.0 and
45.7 ps at FF). It took back the swaps of 16 of the 91 facing roots for
hold at their registers (6.5 to 9.6 ps against 10).

Sign-off's ``slack``, ``ir`` and ``electrical`` checks (``--only``) all
passed: setup +12.8 ps at SS, hold +4.3 ps at FF, IR drop 1.56% and 1.49%.

``make targets`` on the final database (skew of each slice, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - SS, ``route-14``
     - 25.3
     - 36.3
     - 19.1
     - 82.5
   * - SS, first trial
     - 23.2
     - 36.0
     - 39.5
     - 20.2
   * - SS, second trial
     - 20.4
     - 30.8
     - 16.2
     - 16.2
   * - TT, second trial
     - 22.0
     - 24.2
     - 11.6
     - 13.7
   * - FF, second trial
     - 23.2
     - 23.8
     - 11.0
     - 14.4

Every other layout target of the top passed. Slice 1 misses at SS by 0.8
ps. Its facing registers read 376.9 / 378.8 / 386.7 / 402.7 / 406.7 ps
(minimum, 5%, 50%, 95%, maximum) against its port registers' 376.0 to
392.1 ps. The 16 latest (402.6 to 406.7 ps) hang on ``clock_facing_1_6``,
``clock_facing_1_7`` and ``clock_facing_1_9``, whose speed-up swaps the
offset stage took back for hold at their registers (9.2, 8.4 and 8.3 ps
against its 10 ps margin), read by the scratch script of ``cts-06`` on the
final database with its extraction.

A take-back of one swap at a time was tried on the second trial's routed
database (the offset stage's apply step alone, by hand): a root that fails
its hold margin kept the one swap of its set, tried alone, that came
nearest the set's arrival with hold in margin. Three roots kept one swap
(``clock_facing_0_13``, ``clock_facing_0_16``, ``clock_facing_1_6``), but
neither of ``clock_facing_1_7``'s two swaps alone left its registers 10 ps
of hold, so slice 1's latest register stayed at 406.7 ps. Not taken. The
slice pins' swaps are chosen against the facing roots as the find step
leaves them, before any root is taken back: without slice 1's three swaps
its port registers would start 2.2 ps later and the skew would read 29.8
ps, by arithmetic on the figures above (not run).

Not checked on the trials: sign-off's other checks (they run in the
release run), the A1 levels (``runs/a1-05.rst``).
