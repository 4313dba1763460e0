route-09: release 1.0
=====================

``make signoff NUM_CORES=8`` ran at commit 2f5dd5a from 02:08, followed
by ``signoff run --release -j 6`` (``-j 4`` on ``cge_slice_a1``) on each
level into ``build/release``. The build folder had been made from empty at
9f3bc48 (``make -j2 a1 NUM_CORES=8``), which repeated ``route-07`` in
every figure, and ``make a1`` had rebuilt A1 at d9bba09. Between those
commits and 2f5dd5a the flow, RTL, constraints and ECO scripts are equal in
content, so make rebuilt no stage; the commits since changed
``signoff/pending``, the A1 top's ``frozen.except`` and documents. The
make target ended with ``make signoff: not passed: cge_top targets
cge_top_a1``, since only a PASS counts there.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
   * - ``cge_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``cge_top``
     - SIGNOFF OPEN, 28 passed, open: electrical
     - SIGNOFF FAIL, 29 passed, failed: electrical
   * - ``cge_slice_a1``
     - SIGNOFF PASS, 29 passed (frozen and equiv among them)
     - SIGNOFF PASS, 30 passed
   * - ``cge_top_a1``
     - SIGNOFF OPEN, 29 passed, open: electrical (frozen and equiv passed)
     - SIGNOFF FAIL, 30 passed, failed: electrical

The release bars leave nothing open, so the tops' electrical checks, open
in the normal run, fail there.

Our checks: scan shift passed on A0 and A1 (slice 4 chains, top 5 chains;
the A1 top's chain 2 one flop longer). Four-state passed on the RTL and
netlists of both revisions. Flat timing passed in both modes at SS and FF
(setup +23.2 ps SS, hold +2.2 ps FF, crossings +89.8 and +2.3 ps).
``targets`` failed only on the top-to-slice skew (54.9, 50.8 and 49.8 ps
at SS, TT and FF, worst on ``u_slice3``; slice 2 met 30 ps at TT and FF).
``check-a1-equiv`` proved both A1 netlists (13,082 and 12,196 points, none
different), and ``layer-compare`` found every layer below M2 equal on both
levels.

Figures
-------

A0 repeats ``route-07`` (``runs/route-07.rst``): slice setup +30.5 ps and
hold +1.0 ps, top setup +23.2 ps and hold +4.3 ps, 8 slew pins on the top
(worst ``_13401_/Y``, 348.8 ps), IR drop 1.90% and 1.76% for slice and
top together, 195.3 mW.

.. list-table::
   :header-rows: 1

   * - A1
     - slice
     - top
   * - spare cells used, nets rerouted
     - 16, 32
     - 21, 53
   * - router markers in the checked squares, A0 and A1
     - 25 and 25
     - 116 and 116
   * - frozen, M1 changes allowed by ``frozen.except``
     - passed, 32
     - passed, 53
   * - setup SS, hold FF
     - +30.5 ps, +1.0 ps
     - +17.1 ps, +4.3 ps
   * - slew pins over 320 ps at SS
     - 0
     - 8 (A0's), worst 348.9 ps
   * - IR drop, power
     - 0.21%, 28.5 mW
     - 1.70%, 195.3 mW

Not done here: a ``make signoff`` of 2f5dd5a from an empty folder. The
rebuild at 9f3bc48 and ``route-08`` (456ea8e, whose only flow change was
later reverted) are the empty-build runs behind it.
