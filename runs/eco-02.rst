eco-02: repair on the routed slice, full reroute
================================================

The second version of ``flow/scripts/eco.tcl``, run by hand at 6 threads on
the slice's ``detail_route.odb`` of ``route-03`` (identical to
``route-01``), into a scratch folder. It is not part of the flow.

The repair is unchanged from ``eco-01`` and did the same: 232 cells resized
(85 up, 147 to a faster Vt), 11 buffers and 52 hold buffers added, 571
cells new or resized in all, none moved more than 4.3 um. Its own timing
read sign-off's figures before the repair::

    pass 1 before, func | slow setup -43.4 ps (TNS -3921.9) | fast hold 5.7 ps
    pass 1 before: 396 slew violations

The first attempt destroyed every signal wire before the incremental
global route. Every net then counted as changed, and the incremental route
stopped with GRT-0232 (congestion too high). The wires are now destroyed
after it, so that the changed nets get new guides and the rest keep theirs,
and the global route stage's layer reserves are set first.

The full detailed route from those guides (24,387 nets) went from 24,822
violations after the first round to 144 after the 21st and 109 after the
23rd, in about four hours while the top's route and a rebuild shared the
machine. The 24th round had run for 33 minutes without finishing when the
run was stopped to free the cores. The first route of the same slice
reached 0 in 33 rounds and 40 minutes. There are no repaired figures, and
the stage stays out of the flow. Next, the stage should be timed alone on
the machine, with the slice's first-route settings for the layers.
