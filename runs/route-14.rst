route-14: make signoff of 149628e from an empty build
======================================================

A fresh clone of 149628e beside the locked files (``/work/rel19``), with
an empty build folder::

    make -j2 signoff NUM_CORES=8

Started at 03:53:34 on 2026-12-25, ended at 07:59:35 (4 h 6 min) with
``make signoff: not passed: cge_top flat-timing targets a1-slice
check-a1-equiv scan-shift-a1 layer-compare handoff-a1``. It shared the machine with
the trials of ``cts-06`` (one or two OpenROAD runs of 2 to 6 threads
throughout); the load average, logged every five minutes, read 3.8 to 14.0 (mean 10.7 over 50 samples) on 15 cores.
A clone of ad5df81 had been started at 03:22 and was stopped at 03:52,
in the slice's detailed route, when ``cts-06``'s first trial showed the
cause of the facing registers' spread; 149628e is ad5df81 with that fix.

This run was meant to be release 1.1. It is not: the top fails sign-off
(below), so ``make release`` was not run on it.

Verdicts as printed
-------------------

- ``SIGNOFF PASS cge_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``
- ``SIGNOFF FAIL cge_top (not signed off): 27 passed; failed: ir, slack;
  not applicable: frozen, antenna, rebuilt, faults, record``
- The A1 levels were not signed off: neither A1 database was built
  (below).

Slice
-----

- Synthesis 23,630 cells; detailed route 10,263, 2,127, 1,741, 47, 10,
  10, 0 markers by round (as ``route-13``).
- Sign-off: ``SIGNOFF PASS``, 28 checks passed. Setup +24.7 ps at SS
  (func), hold +4.6 ps at FF, output setup +121.3 ps; no slew or load over
  its limit at any corner in either mode (worst slew 298.9 ps of 320 at
  SS, on ``input30/A``); clock slew 43.8 ps at TT; port skew 16.4 ps at SS;
  IR drop 0.20% (VDD) and 0.21% (VSS); router, DRC and LVS clean; 28.5 mW.
- The slice is thus signed off with its inputs driven through the budget
  loads of eaecfa8 and its outputs loaded with their budgets.

Top
---

- Placement, tree and routes as ``cts-06``'s first trial, which ran the
  same scripts on ``route-13``'s placement: the placed and tree databases
  have the same sizes, and detailed route the same markers by round
  (9,021, 2,377, 2,012, 80, 10, 9, 9, 0); the slew repair and clock offset
  stages read the same figures.
- The slice pins in the views' limits: sign-off's electrical check passes
  at SS, TT and FF in both modes with the slices' ``max_transition`` and
  ``max_capacitance``, none over.
- ``SIGNOFF FAIL``: 27 passed, failed ``slack`` and ``ir``.

  - ``slack``: output setup -28.1 ps at SS, ``u_slice3/scan_out[0]`` to
    ``scan_out[0]`` (1 endpoint); hold -13.9 ps at FF in both modes,
    ``u_tap.east_data[70]`` to ``u_slice3/smp_data[70]`` (7 endpoints,
    50.5 ps in all). Register setup +22.9 ps at SS. Both misses come from
    slice 3's late clock pin: its trunk crosses slice 2 unbuffered, and the
    router took that net along the die's south edge (``cts-06``).
  - ``ir``: 2.16% on VDD and 2.14% on VSS against 2% (release 1.0: 1.70%
    and 1.54%), at ``clkbuf_leaf_5_core_clk_regs`` and
    ``clock_memory_buffer_10``, in one row of the centre (x 222 to 227 um,
    y 46.2 um). The same check on ``route-13``'s top (no cells held; its
    clock offset and final stages run by hand, ``cts-06``) read 2.07% and
    2.14% at the same place, so the miss came with release 1.1's earlier
    changes (the centre fence, the facing roots), not with 149628e.

- Power 196.2 mW with the slices (release 1.0: 195.3 mW); clock slew
  36.3 ps at TT; port skew 22.8 ps at SS.

A1, our checks, targets
-----------------------

- Scan shift passes on both A0 levels (4 chains of the slice, 5 of the
  top); four-state passes on the RTL and netlists of both levels and
  revisions; ``compare_def`` passes on every routed-database stage.
- Flat timing (both netlists, sign-off's extraction): setup -22.0 ps at SS
  (func) and hold -13.9 ps at FF (func, 6 endpoints), both on crossings
  into or out of ``u_slice3``; shift passes (hold +0.9 ps at FF). The
  other slices' crossings: hold +48.6, +5.7 and +0.4 ps at FF.
- ``make targets``: every layout target passes but the skew and the IR
  split (2.37% and 2.35% together: top 2.16%, slice 0.20%).

Skew of ``make targets``, ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - SS
     - 25.3
     - 36.3
     - 19.1
     - 82.5
   * - TT
     - 27.1
     - 28.0
     - 16.5
     - 73.0
   * - FF
     - 30.4
     - 25.1
     - 20.7
     - 71.2

The arrivals (minimum, 5%, 50%, 95%, maximum) are in
``runs/route-14-arrivals.txt``, beside the rebuilt release 1.0's.

- A1 on the new A0, with release 1.0's scripts unchanged: the slice's
  patch routed, but its router check found 4 new markers (14 before, 18
  after: M3 spacing and end-of-line keep-out at (79.81, 26.86) um), and
  the top's patch route ended after its 64 rounds with violations on 2
  nets (``spare_g67_tie_hi``, ``_03698_``). So ``a1-slice`` failed, the
  A1 top was not built, and ``check-a1-equiv``, ``scan-shift-a1``,
  ``layer-compare`` (the top: no A1 GDS) and ``handoff-a1`` failed after
  them. Not looked into further in this run.
- Hand-off views of both A0 levels were collected (the top's MANIFEST
  names its FAIL verdict).

What it decided
---------------

- The slice is signed off at its pin budgets, and the top meets the
  views' limits on every slice pin (B1).
- Holding the tree in place brings slices 0 to 2 near the skew target on
  the final extraction (19.1 to 36.3 ps at SS), but slice 3's trunk route
  decides slice 3's skew and the top's timing; the trunk must be routed
  in a controlled way before the next release run.
- The top's IR drop and A1 on the new A0 are open items of their own.
