a1-02: A1 with M1 unchanged and no new router markers
=====================================================

``make a1-slice`` and then ``make a1-top`` were run at 3 threads on copies
of the ``route-03`` databases (``A1_SLICE_START``, ``A1_TOP_START``) into a
scratch build, with the A1 synthesis of ``a1-01`` copied in. The patch
logic, the spares and the rerouted nets (31 and 51) are those of ``a1-01``.
Both levels ran to the end, and ``make layer-compare`` found every layer
below M2 equal on both.

V1 vias past the pin ends
-------------------------

We ran ``pin_access`` alone in the route session, with and without
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``, and listed the
access points. The option took the slice's valid points from 529 to 454,
but it kept (117, 45) and (117, 225) on the output of ``INVx1_ASAP7_75t_R``.
These lie on the edges of the pin's two horizontal M1 tabs, which are 18 nm
high, where VIA12's M1 (18 x 22 nm) reaches 11 nm past the tab. The option
therefore rejects an enclosure that leaves the pin across M1's direction,
but not along it. All 8 XOR polygons of ``a1-01`` on the slice were vias of
this kind on tab edges (INVx1, NOR2x1, BUFx2 pins).

``eco/a1_route.tcl`` now makes the M1 around every pin of a rerouted net an
obstruction while the detailed route runs. The region reaches as far as
any V1 enclosure, less the M1 of the cell's own pins. A via that keeps
its M1 inside the pin adds nothing to the pin's shape, so it stays legal,
and one that reaches past the pin shorts to the obstruction. The new
``eco/a1_vias.tcl`` checks every V1 via of the rerouted wires before the
splice. It failed on the wires of ``a1-01``, as it should::

    a1_vias: 96 V1 vias checked, 15 with M1 outside their pins
    a1_vias: 234 V1 vias checked, 34 with M1 outside their pins

That is more than the XOR counts, because some of the excess lies on A0
M1 that the old-via patches restore. On this run it reported 0 on both
levels. The patches that put back the M1 of the removed A0 vias (77 and
217) are kept. With them M1 is exactly as drawn in A0, and the router's
check finds no new marker on any layer.

Corner Spacing against held nets
--------------------------------

The route session holds every other signal net as special wires. We read
the finished wires of ``a1-01`` back into that session and ran
``drt::check_drc`` on 2 um boxes around the three new slice markers. It
reported none of them, while the same boxes of ``a1-01``'s ``final.odb``
gave all three::

    Corner Spacing  srcs: net:_01180_ net:u_gradient.round_value_q\[0\]
    bbox = (86.1660, 25.4800) - (86.1840, 25.4830) on Layer M3

The router does not check ``LEF58_CORNERSPACING`` (20 nm, convex corners)
against special wires. When the held shapes of the first box were also
copied as obstructions, the check found the marker again, against the
obstructions. ``eco/a1_route.tcl`` therefore copies every held shape on M2
and above that lies in or within 1 um of the 20 um squares of
``a1_drc.tcl`` as an obstruction, for the detailed route only. The squares
are now computed in one place (``eco/a1_geometry.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice a1-01
     - slice a1-02
     - top a1-01
     - top a1-02
   * - M1 obstructions, held shapes copied
     - none
     - 2,182, 107,544
     - none
     - 6,154, 685,556
   * - detailed route, router violations
     - 99 s, 0
     - 109 s, 0
     - 477 s, 0
     - 474 s, 0
   * - route peak memory
     - 3.0 GB
     - 3.6 GB
     - 8.8 GB
     - 11.4 GB
   * - V1 vias past their pins
     - 15 of 96
     - 0 of 96
     - 34 of 234
     - 0 of 234
   * - XOR polygons below M2
     - 8 (M1)
     - 0
     - 51 (M1)
     - 0
   * - router markers in the squares (A0, A1, new)
     - 47, 50, 3
     - 47, 47, 0
     - 714, 738, 24
     - 714, 714, 0
   * - setup WNS at SS (TNS, endpoints)
     - -43.4 ps (-3,931 ps, 343)
     - -43.4 ps (-3,931 ps, 344)
     - -103.7 ps (-6,181 ps, 283)
     - -103.7 ps (-6,216 ps, 284)
   * - hold WNS at FF
     - +5.7 ps
     - +5.6 ps
     - -11.5 ps (38 endpoints)
     - -11.5 ps (38 endpoints)

The router checked 2 squares on the slice and 20 on the top. Also passed:

- ``signoff run --only frozen,equiv`` on both A1 levels (equiv 6 of 6,
  frozen 6 of 6, with ``except`` naming the 31 and 51 rerouted nets as in
  ``a1-01``).
- ``make check-a1-eco-wires`` (31 and 51 nets differ, all listed).
- ``make check-a1-equiv`` (13,271 and 12,292 points, 0 differ).

The A1 slice LEF equals A0's.

Open
----

- ``frozen`` was not run with an empty ``except``. M1 is equal in the GDS,
  but the rerouted nets' V1 vias still differ.
- The copies raise the top's route session from 8.8 GB to 11.4 GB.
  A wire that left the squares would meet held shapes that were not
  copied, but ``a1_drc.tcl`` stops on such a wire, and none occurred.
- ``flow/scripts/eco_splice.tcl`` gained a ``check_placement`` step after
  this run, so the next ``make a1`` will splice again and redo every step
  after the splice.
- Not run: sign-off DRC, LVS, timing and the bench on A1, and
  ``make scan-shift-top`` on this run's netlists.
