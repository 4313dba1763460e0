route-10: release 1.0 from an empty build
=========================================

A fresh clone of commit 53096e4 with an empty build folder, on this
machine::

    make -j2 signoff NUM_CORES=8

It ran from 04:32 to 07:13 (2 h 40 min; 816 min of user time). Then
``signoff run --release -j 4`` ran on each of the four levels side by
side, from the project's own checkout with its build folder linked to the
clone's, into ``build/release/<level>``. The commits after 53096e4 change
only documents, run records and ``.ci/run``.

The clone had no copy of the customer's locked files beside it, so the
command's ``lock`` check was not applicable in ``make signoff``; in the
release bars, run from the project's checkout, it was judged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
   * - ``cge_slice``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - ``cge_top``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - ``cge_slice_a1``
     - SIGNOFF PASS, 28 passed (frozen and equiv among them)
     - SIGNOFF PASS, 30 passed
   * - ``cge_top_a1``
     - SIGNOFF PASS, 29 passed (frozen and equiv among them)
     - SIGNOFF PASS, 31 passed

The release bars printed, as their last lines (each prefixed here with its level)::

    cge_slice: SIGNOFF PASS cge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cge_top: SIGNOFF PASS cge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cge_slice_a1: SIGNOFF PASS cge_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cge_top_a1: SIGNOFF PASS cge_top_a1: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` ended with ``make signoff: not passed: targets``: every
level and every other check passed.

Our checks: scan shift passed on A0 and A1 (slice 4 chains, top 5). Four-state
passed on the RTL and netlists of both revisions. Flat timing passed in
both modes at SS and FF: setup +23.2 ps at SS, hold +2.2 ps at FF,
crossings into the slices +89.8 ps (setup, SS) and +2.3 ps (hold, FF).
``targets`` failed only on the top-to-slice skew: 54.9, 50.8 and 49.8 ps at
SS, TT and FF against 30, worst on ``u_slice3``; slice 2 met 30 ps at TT
and FF. ``check-a1-equiv`` proved both A1 netlists (13,082 and 12,196
points, none different or unproven), and ``layer-compare`` found every
layer below M2 equal on both levels. ``make handoff`` collected 15 files
and a ``MANIFEST`` for each of the four levels, each recording PASS.

What changed against route-09
-----------------------------

The only flow change is the ``slew_repair`` stage (``runs/slew-02.rst``).
On the slice it found no pin over 304 ps and changed nothing; its wire
comparison passed on 25,718 signal nets. On the top it swapped the same 92
drivers as on ``route-09``'s databases, its comparison passed on 22,650
signal nets, and it took 1 min 33 s on the slice and 1 min 36 s on the top (from the
last write of the detailed route's log to that of the comparison's). Every sign-off figure of the four levels then equals
``route-09``'s, compared key by key in ``report.json``, except:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-09``
     - ``route-10``
   * - ``cge_top`` electrical
     - open: 8 pins over 320 ps at SS, worst 348.8 ps
     - passed: worst 311.7 ps (``place7231/A``)
   * - ``cge_top_a1`` electrical
     - open: the same 8 pins
     - passed: worst 311.7 ps
   * - ``cge_top`` power
     - 195.305 mW (leakage 1.0669 mW)
     - 195.307 mW (leakage 1.0678 mW)
   * - SLVT share of the top (``targets``)
     - 5.0%
     - 5.4% (1,189 of 21,995 logic cells)
   * - ``lock``
     - passed (run from the project's checkout)
     - not applicable in the clone; see the release bars

Slice: setup +30.5 ps at SS, hold +1.0 ps at FF, IR drop 0.21%, clock slew
45.3 ps at TT, 28.5 mW. Top: setup +23.2 ps, hold +4.3 ps, port skew 44.2
ps, clock slew 19.3 ps, IR drop 1.70% (1.90% and 1.76% with a slice's
share on VDD and VSS), 195.3 mW. A1 top: setup +17.1 ps, hold +4.3 ps.

After the run
-------------

While the release bars ran, a ``make`` of the two routed pictures in the
clone, given ``NUM_CORES=4``, found the slice's stage stamps changed (they
hold the thread count) and ran the slice's stages again from floorplan to
global route at 4 threads; it was stopped by its time-out in the detailed
route. It overwrote the intermediate databases ``floorplan.odb`` to
``global_route.odb`` of the slice in the run's build folder, and their
stamps. The files that sign-off, the release bars, our checks and the
hand-off read (``synth.v``, ``detail_route.odb``, ``slew_repair.odb``,
``final.*``, the views and everything of the top and of A1) kept their
dates and contents from the run. The pictures ``runs/top_routed.png`` and
``runs/slice_routed.png`` were then drawn from the run's final databases
by the rule's own command, run by hand.
