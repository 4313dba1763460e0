route-15: make signoff of 26a1c8c from an empty build
=====================================================

A fresh clone of 26a1c8c beside the locked files (``/work/rel21``), with
an empty build folder::

    make -j2 signoff NUM_CORES=8

Started at 11:28:06 on 2026-12-25, beside the trials of ``cts-07`` and
``a1-05`` and a CI run (load average 4.7 to 18.1 over the first three
hours, logged every five minutes). The session ended while the top's A1
patch route was running, which stopped the run, and its build folder was
not kept, so the A1 top, its checks and the hand-off have no result.

Verdicts as printed
-------------------

- ``SIGNOFF PASS cge_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``
- ``SIGNOFF PASS cge_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record``, ``lock`` among the passed.

Figures
-------

- Slice: as ``route-14`` (no slice script changed): setup +24.7 ps at SS,
  hold +4.6 ps at FF, IR drop 0.20% and 0.21%, 28.5 mW.
- Top: placement, tree and routes equal to the second trial of ``cts-07``
  (the same database sizes and the same markers by round, 8,777, 2,385,
  2,046, 165, 100, 6, 0). Setup +12.8 ps at SS, hold +4.3 ps at FF, IR drop
  1.70% (VDD) and 1.54% (VSS) against 2%, at the slices' supply pins, 196.3
  mW with the slices. With the slices' power in the map the drop reads
  higher than the trial's 1.56%, which had the top's cells alone.
- Scan shift passed on the slice's four chains (2,138 to 2,140 shifts).

Our checks after the A0 sign-off, as printed:

- Scan shift and four-state passed on both A0 levels.
- Flat timing passed: setup +17.1 ps at SS, hold +4.3 ps at FF, every
  slice crossing positive (worst hold +8.0 ps, slice 1).
- ``targets`` failed on one figure, the skew of slice 1 at SS. The skew
  read 20.4, 30.8, 16.2 and 16.2 ps at SS, 22.0, 24.2, 11.6 and 13.7 ps at
  TT, and 23.2, 23.8, 11.0 and 14.4 ps at FF for slices 0 to 3 (at most
  30), the figures of the second trial of ``cts-07``. Every other target
  passed.
- ``a1-slice`` built, with no new marker in its squares.
- ``a1-top`` ran 26a1c8c's A1 scripts, without ef7e281, and had not ended
  when the session stopped. In the trial on the same databases those
  scripts stopped at one violation against copies of held shapes
  (``runs/a1-05.rst``).
