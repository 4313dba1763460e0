route-07: release 1.0, one make signoff from an empty build
===========================================================

``make -j2 signoff NUM_CORES=8`` ran at commit 23adcc5 in a clean clone with
an empty build folder, from 17:29 to 19:57 (2 h 28 min). It built A0 of
both levels, ran ``signoff run --record`` on each, ran our own checks, built
A1 of each level from A0's routed database, signed off what A1 built, ran
the A1 checks and collected the hand-off views. The make target ended with
``make signoff: not passed: cge_top targets a1-top handoff-a1``.
``signoff run --release -j 6`` then ran on each level that was built.

The slice repeated ``route-06`` exactly (the same router counts, 10,343 to 0
in 7 rounds, and the same sign-off figures). The top repeated the routed
trial of ``cts-03``: the memory clock copies and the second design repair
are what changed it.

.. image:: top_routed.png
   :alt: routed cge_top

Slices in green, register files in cyan, standard cells in grey, every
clock net in red; signal wires and the grid are not drawn.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
   * - ``cge_slice``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - ``cge_top``
     - SIGNOFF OPEN, 27 passed, open: electrical
     - SIGNOFF FAIL, 28 passed, failed: electrical
   * - ``cge_slice_a1``
     - SIGNOFF PASS, 28 passed (frozen and equiv among them)
     - SIGNOFF PASS, 29 passed
   * - ``cge_top_a1``
     - not run by make: ``make a1-top`` stopped at one new router marker
     - not run

The release bars leave nothing open, so the top's electrical check, open
in the normal run, fails there.

Our checks: scan shift passed on A0 (slice 4 chains, top 5 chains, 216 s)
and on A1 (the A1 top's 5 chains on its spliced netlist, chain 2 one flop
longer). Four-state passed on the RTL and synthesis netlists of A0 and A1.
Flat timing passed in both modes at SS and FF. ``targets`` failed only on
the top-to-slice skew. ``check-a1-equiv`` proved both A1 netlists against
the A1 synthesis (slice 13,082 points, top 12,196, none different), and
``layer-compare`` found every layer below M2 equal on both levels.

A0 figures
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice
     - top
   * - setup WNS at SS, func
     - +30.5 ps
     - +23.2 ps
   * - hold WNS at FF, func
     - +1.0 ps
     - +4.3 ps
   * - setup WNS at SS, shift
     - +6,455 ps
     - +6,510 ps
   * - slew misses at SS
     - 0
     - 8, worst ``_13401_/Y`` 348.8 ps
   * - clock slew at TT
     - 45.3 ps
     - 19.3 ps
   * - port skew at SS
     - 18.0 ps
     - 44.2 ps (at most 44.4)
   * - router violations, DRC, LVS
     - 0, passed, passed
     - 0, passed, passed
   * - static IR drop, VDD and VSS
     - 0.20%, 0.21%
     - 1.70%, 1.54% (1.90% and 1.76% with a slice)
   * - power
     - 28.5 mW
     - 195.3 mW with the slices
   * - cells in the routed database
     - 25,912
     - 21,995
   * - SLVT share, spares
     - 13.2%, 3.26%
     - 5.0%, 3.42%
   * - top-to-slice skew, SS, TT, FF
     - 
     - 54.9, 50.8, 49.8 ps (at most 30)
   * - flat timing, setup SS and hold FF
     - 
     - +23.2 ps, +2.2 ps; crossings +89.8 and +2.3 ps

A1
--

The slice used 16 spare cells for the zero-gradient gating (eight NOR2 and
eight INVx1 cells of the patch mapped onto NOR2x1, AOI22x1, OAI22x1,
INVx1, NAND2x1 and XOR2x1 spares of groups 76, 77, 82 and 83) and rerouted
32 nets. The top used 21 (``spare_g53_sdfhx1`` for the own-ID flag, on
``clknet_leaf_33_core_clk_regs`` and in scan chain 2, and 20 gates of
groups 52 to 66 for the comparison and the STATUS read) and rerouted 53
nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice A1
     - top A1
   * - ECO route
     - 0 violations
     - 0 violations
   * - router markers in the 20 um squares, A0 and A1
     - 25 and 25
     - 116 and 117, one new
   * - frozen, equivalence
     - passed (32 nets rerouted, no cell added, removed, resized or moved)
     - equivalence passed (``check-a1-equiv``); sign-off not run by make
   * - setup SS, hold FF
     - +30.5 ps, +1.0 ps
     - +17.1 ps, +4.3 ps (by hand, below)

The top's new marker is a Min Width on M2 at (255.370, 63.090) to
(255.379, 63.108) um, exactly the patch rectangle that the router added
beside the VIA12 of ``a1_seen`` (``RECT ( -23 -9 -14 9 )``), which abuts the
via's M2 enclosure (-14 to +14 nm). The router's own session reported no
violation, and the same patch shape beside a VIA12 occurs 161 times in
A0's routed top, where the check finds no marker. On ``route-06``'s top
(``a1-03``) the same step left a spacing
marker on another net. The cause was not found in this session, so the A1
top is not signed off.

``signoff run signoff/cge_top_a1.toml -j 6`` was then run by hand, outside
make and without ``--record``, on the A1 top that ``make a1-top`` had left
(its spliced database, GDS, netlist and views were written before the
router check). It ended ``SIGNOFF FAIL cge_top_a1: 27 passed; failed:
record; open: frozen, electrical``. Routing (0 violations, 0 shorts, 0
opens), DRC, LVS, equivalence and clocks passed; frozen is open on 20 M1
changes of generated A0 nets (``_00498_``, ``_00587_`` and 18 more), as
``signoff/pending`` lists; electrical is A0's 8 slew pins (worst 348.9 ps);
record fails because ``runs/signoff.csv`` has no row for ``cge_top_a1``.
Setup +17.1 ps at SS, hold +4.3 ps at FF, IR drop 1.70%, 195.3 mW.

Hand-off
--------

``make handoff`` collected 15 files for each A0 level in
``build/handoff/cge_slice`` and ``build/handoff/cge_top``, with their
MANIFEST. The A1 views were not collected, since ``make signoff`` adds them
only when both A1 levels are built.
