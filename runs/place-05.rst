place-05: the top's south band, where route-11's detailed route stalled
=======================================================================

``route-11`` (0f1d0ec) left the top's detailed route with 776 markers in
its thirteenth round when it was stopped (21:22), falling slowly from
11,162, 4,827, 4,378 and 2,567 in the first four; release 1.0's top,
rebuilt from an empty build at 3cf82e5, went 8,126, 1,733, 1,452, 69, 6,
6, 0. Of the 776, 744 lay in one patch, x = 253.6 to 262.8 um and
y = 4.9 to 18.8 um: the south band between the fabric pins and the lower
row of buffers, at the mouth of the 7.1 um channel between credit buffers
2 and 3 (buffer 3's pins face it) and under buffer 3. Nearly all are
between signal nets (688 of 776), on M2 to M4.

Runs
----

Each trial ran the top's stages from ``global_place.tcl`` on, outside
make, on the scan netlist and slice views of a cb3d414 build
(``scan_swap.odb``; the slice's views carry the budgets' limits), at 4 to
12 threads. Densities are the cells' area over the window's, by each
cell's lower left corner; the east end is x = 253 to 263 um, y = 4 to 17
um (130 um2), the band x = 198.72 to 272.43 um, y = 0 to 17.04 um
(1,256 um2).

.. list-table::
   :header-rows: 1

   * - Trial
     - Band, placed / tree
     - East end, placed / tree
     - Detailed route markers by round
   * - ``route-11`` (0f1d0ec, its own build)
     - not measured
     - not measured (x 252.5 to 259, y 5 to 17: 74% / 95%)
     - 11,162, 4,827, 4,378, 2,567, ... 776 at the 13th
   * - release 1.0's ``global_place.tcl`` and ``cts.tcl`` (3cf82e5, with
       its second legalization at {60 30}, since at {20 10} it stopped on
       four of the new repeaters, DPL-0036)
     - 63% / 75%
     - 61% / 76%
     - 8,540, 1,803, 1,526, 141, 39, 2, 2, 0
   * - 1.1's flow with partial blockages at 50% in the four channel
       mouths, taken out after global placement (c71c605)
     - 59% / 70%
     - 59% / 86%
     - 10,980, 4,760, 4,193; stopped
   * - as above, and the band under a partial blockage at 75% (32f8f5c)
     - 50% / 61%
     - 54% / 68%
     - 8,864, 2,544, 2,081, 197, 93, 81, 81, 38, 36; stopped when
       ``route-13`` had routed
   * - as above at 60%
     - 42% / 53%
     - 42% / 53%
     - not routed: the north band's bins at x 230 to 240 um rose to
       about 90%

Between placement and the tree, the east end gained 20 um2 with release
1.0's placement and 34 um2 with 1.1's: the tree's stage puts about 1,600
hold buffers on the fabric inputs at their pins and its legalization
pushes the rest north; in 1.1 the fabric's output port buffers there rose
from 48 to 119 in that window. The band as a whole was fuller with
release 1.0's placement; what binds is its east end.

The legalizer takes a partial blockage as a full one: with the mouths'
blockages left in, the placed stage failed its row check on the 40 edge
cells inside them (DPL-0033). Only global placement reads them.

With release 1.0's placement and tree the top routed in 8 rounds on the
new slice views, so neither the views' limits (the repeaters that they
call for near the slice pins) nor the slice itself made the stall; 1.1's
placement and tree did. With the band at 75% the south band no longer
held the router: its last 36 markers lay on M6 over register file
``u_scale.g_scale_buffer[0]`` (x 204.5 to 213 um, y 59 to 62 um), where the
tap's nets to slice 1 cross it, and at the north mouth of the middle
channel (x 225 to 235 um, y 75 to 80 um). The trial was stopped there
since ``route-13``, the same flow on its own slice, had routed to 0 in 9
rounds (9,026, 2,377, 1,910, 104, 18, 5, 4, 4, 0).

The trial at 60% was not routed: it emptied the band further than the
router needs (53% at the east end against release 1.0's 76%, which routed)
and raised the north band at x 230 to 240 um to about 90%.

What it decided
---------------

The band and mouth blockages are in release 1.1's flow (32f8f5c).
