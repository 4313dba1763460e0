a1-04: the A1 top's new router marker
=====================================

``make a1`` stopped on the A1 top in ``route-07`` at our router check
(``eco/a1_drc.tcl``) with one new marker. We rebuilt A0 from an empty build
at 9f3bc48 (``make -j2 a1 NUM_CORES=8``, the same inputs as release 1.0),
which repeated ``route-07`` exactly, down to the marker::

    a1_drc: 44 squares of 20 um checked
    a1_drc: markers: 116 before, 117 after, 1 new
    {Min Width} M2 {(255.3700, 63.0900) - (255.3790, 63.1080)}

Cause
-----

The marker covers exactly one patch of the ECO net ``a1_seen``, as the
router wrote it in its own session (``rerouted.wires``)::

    path M2 ROUTED
    point 255393 63099
    rect -23 -9 -14 9

The VIA12 at that point has its M2 enclosure from -14 to +14 nm in x and
-9 to +9 nm in y, so the patch only touches the enclosure's west edge. The
metal drawn there is one 37 x 18 nm rectangle, which meets the 18 nm
minimum width. We loaded the spliced database in three sessions and
rebuilt only this net's wire, then ran ``drt::check_drc`` on a 10 um box
around it:

.. list-table::
   :header-rows: 1

   * - Wire of ``a1_seen``
     - Markers in the box
     - On ``a1_seen``
   * - as spliced, patch ``( -23 -9 -14 9 )``
     - 5
     - 1 (Min Width)
   * - patch widened to ``( -23 -9 0 9 )``
     - 4
     - 0
   * - patch removed
     - 4
     - 0

The checker reads a patch that only touches its via alone, and neither
change brings a marker of another kind. A check run on a box of 0.4 um
around the patch found nothing, and a second check in one session reuses
the first one's design, so each variant needed a session of its own.

Fix
---

``eco/a1_splice.tcl`` now widens each patch that only touches the
enclosure of a via at its own point, on the same layer, to the via's
centre. The drawn metal is the same. On the rebuilt A0 (commit d9bba09):

.. list-table::
   :header-rows: 1

   * - Level
     - Patches widened
     - Router markers in the 20 um squares, A0 and A1
   * - ``cge_slice_a1``
     - 6 (M3)
     - 25 and 25, none new
   * - ``cge_top_a1``
     - 25 (M2 to M4, ``a1_seen``'s among them)
     - 116 and 116, none new

Among the widened patches are two on ``net6300``, the net of the marker
that the same step left on ``route-06``'s top (``a1-03``), which was
therefore probably the same fault.
