eco-01: repair on the routed slice
==================================

Commit: the work tree after b5dd801, ``flow/scripts/eco.tcl`` as committed
(then with ``extract_and_read`` in ``open.tcl``), run by hand at 6 threads
on ``build/flow/cge_slice/detail_route.odb`` of ``route-01``, into a scratch
folder. Not part of the flow.

What was run
------------

1. Extraction with the kit's rules, the SPEF written and read back at both
   corners, scan ports held low for setup.
2. ``repair_design`` (slew margin 15%, capacitance 10%), ``repair_timing
   -setup`` (margin 15 ps, no pin swap, cloning or buffer removal),
   ``repair_timing -hold`` (margin 10 ps), legalisation with every unchanged
   cell locked.
3. Wires destroyed on every net whose pins changed or whose cells were
   resized or moved, incremental global route, ``detailed_route``.

Findings
--------

- Timed from the SPEF read back, the routed slice read exactly what
  sign-off reads: setup -43.4 ps in func at SS (TNS -3.92 ns), hold +5.7 ps
  at FF, 396 slew misses. Timed straight after ``extract_parasitics`` in the
  same session, the same database read +119.8 ps and no slew miss: the
  driver of net ``_16278_`` saw 1.5 fF where the SPEF has 14.4 fF. The
  flow's ``final_timing.rpt`` of ``route-01`` (-36.2 ps with scan ports
  free) was read that way and is not a sign-off figure.
- The repair resized 232 cells (85 up, 147 to a faster Vt), added 11
  buffers and 52 hold buffers, and moved none by more than 4.3 um; 1,148
  nets lost their wires.
- The detailed route did not keep the other nets' wires: it assigned tracks
  for the whole design and ended its first round with 504,803 violations,
  then stopped on broken connectivity. No database was written.

Decision
--------

The repair stays out of the flow until its route works. The next attempt
destroys every wire after the repair and routes in full from the
incremental guides, which the tool notes for this kit put at about the time
of a first route.
