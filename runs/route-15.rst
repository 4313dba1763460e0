route-15: make signoff of 26a1c8c from an empty build
=====================================================

A fresh clone of 26a1c8c beside the locked files (``/work/rel21``), with
an empty build folder::

    make -j2 signoff NUM_CORES=8

Started at 11:28:06 on 2026-12-25, beside the trials of ``cts-07`` and
``a1-05`` and a CI run (load average 4.7 to 18.1 over the first three
hours, logged every five minutes). This record was written while the run
went on, after both A0 levels had been signed off; the A1 levels, our
later checks and the hand-off had not run yet.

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

The second trial of ``cts-07``, whose top this run repeats, read a skew of
20.4, 30.8, 16.2 and 16.2 ps at SS in ``make targets``, and in the A1
trial on its databases the top's second patch route round ended its 64
iterations on one marker against held shapes (``runs/a1-05.rst``). So
this run is not expected to pass ``targets``, and may fail ``a1-top``
and the checks after it.
