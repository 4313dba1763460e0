route-13: the release 1.1 flow at 32f8f5c, to the top's clock offsets
=====================================================================

A fresh clone of 32f8f5c beside the locked files (``/work/rel17``), with an
empty build folder::

    make -j2 signoff NUM_CORES=8

Started at 00:14 on 2026-12-25. Until about 02:30 it shared the machine
with the trials of ``place-05`` (one or two runs of 4 to 6 threads; the
load average read 7 to 14 between 01:35 and 02:20), after that it ran
alone. It was stopped in the top's ``clock_offset`` stage so that the work
could land; it did not reach sign-off. Earlier clones of b5243d9 and
c71c605 were started at 22:07 and 22:22 and stopped within 15 minutes,
when ``place-05`` found their global placement wrong.

Slice (eaecfa8's input loads)
-----------------------------

- Synthesis 23,626 cells, 54.0% at floorplan, as release 1.0.
- Detailed route: 10,263, 2,127, 1,741, 47, 10, 10, 0 markers by round.
- The flow's final report (two corners loaded): func setup +24.7 ps at SS,
  hold +4.6 ps at FF (release 1.0: +30.5 and +1.0 in sign-off). The input
  paths now carry the driver's delay into the budget load.
- Slew repair: no pin over its threshold, nothing swapped.
- Sign-off's early run on the slice's ``scan_stitch.odb`` with this SDC,
  run by hand into its own folder: ``sdc`` 20 of 20, ``constrained`` 19
  of 19, ``exceptions`` 3 of 3, ``SIGNOFF PARTIAL`` with 5 passed, so the
  port loads stand beside the BUFx4 drivers that the sdc check wants.

Top
---

- Global placement with the fabric band at 75% and the mouths at 50%
  (``place-05``); repair at placement: 75 slew misses, 269 buffers on 107
  nets; tree: 98 facing roots (62 buffers), 228 builder buffers taken out
  below them, roots 203.3 to 286.4 ps before and 281.1 to 299.2 ps after
  235 delay cells and 165 Vt swaps (placement estimate, SS); global route
  without overflow, 69 slew misses mended with 119 buffers.
- Detailed route: 9,026, 2,377, 1,910, 104, 18, 5, 4, 4, 0 markers by
  round, against ``route-11``'s 776 after thirteen.
- Slew repair: no slice input over 95% of its budget and no other pin
  over its limit (one tie cell's net, which does not switch, is listed);
  func setup WNS +28.2 ps at SS in the stage's own timing; nothing swapped
  and every net's wires equal.
- Clock offsets, on the routed database's extraction at SS: the facing
  roots' middles spread over 363.8 to 465.0 ps, and 363.8 to 437.4 ps after
  their Vt swaps; with the trunk swaps the stage's estimate of each
  slice's skew was 32.4, 32.4, 32.7 and 73.6 ps at SS (43.6, 44.0, 37.5
  and 73.6 before). Slices 0 to 2 are held at about 32 ps by their facing
  registers' own spread (364.0 to 396.8 ps); slice 3 by one late group
  at 437.8 ps, which no Vt swap reached. Two trunk swaps were not taken,
  as they would have put 98.6 and 103.1 ps of slew on the next repeater
  (at most 75).

Slice pins in context (``make slice-context`` with ``CONTEXT_DB`` and
``CONTEXT_SPEF`` set to the slew repair stage's database and SPEF, run by
hand after the stop): no group over its budget at SS or FF. Worst at SS
264.3 ps of 280 (``u_slice3/smp_data[122]``) and 29.0 fF of 30
(``u_slice0/scan_out[1]``), against 485.4 ps and 41.2 fF in release 1.0's
context (``budget-01``); the table is in ``doc/integration.rst``.

These skew figures were read with part of the facing nets' wires missing.
The 62 facing buffers made by the tree's stage bore the names of their own
nets, so each stage that read the top's SPEF (the slew repair's two, the
clock offset's two) logged over a thousand STA-1652 warnings: the timer
read the nodes ``NAME:N`` of those nets as pins of the buffer and dropped
them. 3d08836 names the nets apart and makes the tree's stage stop on any
net named as an instance (``flow/scripts/net_names.tcl``; it failed on this
run's routed top, 62 nets, and passed on its slice). On a scratch copy of
the routed top with those nets renamed and extracted again (no warning),
the clock offset stage's find step read the roots at 363.9 to 465.8 ps
(363.9 to 438.1 ps after their swaps) and each slice's skew at 32.2, 32.2,
34.2 and 74.4 ps at SS after its trunk swaps (43.4, 43.8, 37.4 and 74.4
before): the dropped nodes had moved these figures by under 2 ps. They are
the stage's estimate, not ``make targets``' figure on the final SPEF, which
this run did not reach.

The clock offset stage's apply step had run 40 minutes when the run was
stopped: it timed both of sign-off's modes once for each facing root.
8abc62b times each mode once for all roots and slices (47 s on
this run's routed top).

What it decided
---------------

- The band and mouth blockages let the top route as release 1.0's did.
- The slice takes its input budgets and keeps positive setup and hold in
  the flow's timing; its sign-off at the budgets is still to be run.
- The skew target is missed by the flow as it stands, on the clock offset
  stage's estimate: 32 to 34 ps on slices 0 to 2, set by the facing
  registers' own spread, and 74.4 ps on slice 3. This is the fourth
  attempt; the pending row keeps release 1.0's 54.9 ps.
