slew-01: the top's slice bus drivers
====================================

``route-07`` left the top with 8 slew misses at SS (worst ``_13401_/Y``,
348.8 ps against 320), after three attempts at the global-route repair
(``route-05``, ``route-06``, ``cts-03``). We rebuilt A0 from an empty build
at 9f3bc48, which repeated ``route-07`` exactly, and read its global-route
database (``global_route.odb``, the saved route with the stage's layer RC).

Cause
-----

Every miss is the output of an INVx2 or INVx3 in the centre that drives a
tap bus bit to the pins of two slices, one of them across the other slice
(``_13401_`` drives ``u_tap.west_data[146]`` from x = 267.7 um to
``u_slice1`` at 198.7 um and ``u_slice0`` at 100.4 um). The second design
repair of the stage reported ``Found 108 slew violations`` and resized 14
cells, with no buffer, and left 96 output pins between 240 and 273 ps in
its own estimate, against its target of 240 ps (25% margin). A buffer
would have to sit over a slice, and the repair did not size the drivers
up. Extracted, ``_13401_/Y`` read 348.8 ps against 268.8 ps in the
estimate, a ratio of 1.30.

Fix
---

After its second design repair, the top's global-route stage
(``flow/scripts/global_route.tcl``, commit 456ea8e) now sizes every INV or
BUF whose output is over 70% of the limit (224 ps) in the estimate up one
step, routes again and repeats, up to four rounds. We ran that stage on
the rebuilt clock-tree database, then the detailed route and final stages
at 8 threads, and timed the result with OpenROAD's extraction, which gave
``route-07``'s sign-off figures exactly (348.8 ps, setup +23.2 ps, hold
+4.3 ps).

::

    slice bus drivers: round 0, 172 sized up
    slice bus drivers: round 1, 11 sized up
    slice bus drivers: round 2, 3 sized up
    slice bus drivers: round 3, 1 sized up

.. list-table::
   :header-rows: 1

   * - Top, SS, extracted
     - ``route-07``
     - with the sizing
   * - worst output slew
     - 348.8 ps (``_13401_/Y``)
     - 291.9 ps (``_12943_/Y``); ``_13401_/Y`` 205.1 ps
   * - output pins over 320 ps
     - 8
     - 0
   * - output pins over 240 ps
     - 109
     - 28
   * - router violations
     - 0
     - 0
   * - setup WNS at SS, hold WNS at FF
     - +23.2 ps, +4.3 ps
     - +24.8 ps, +3.5 ps

The fourth round still sized one cell, so the loop may end with a pin
above 224 ps in the estimate.

What the release run found
--------------------------

The check above read the drivers' outputs only. Sign-off reads every pin,
and the release run (``route-08``, the same stage from an empty build)
failed on one load pin: ``place7181/A`` at 338.6 ps at SS. Its driver,
``place7182`` (BUFx3), buffers ``u_slice3/grd_source[3]``; global
placement had put it over slice 2 and the legalizer in the channel between
slices 2 and 3, from where it drives 109 um over slice 2 to the centre.

We then let the loop judge the worst pin of each driver's net, loads
included, and ran the stage again on ``route-08``'s clock tree (a trial,
not in the flow). It sized 283, 124, 93 and 65 cells in its four rounds,
which fixed ``place7181/A`` (228.0 ps) but left ``place7225/A`` at 362.4 ps
(338.6 and 1 pin before). That net is driven by ``u_slice0/grd_source[0]``
itself, from the slice's east edge over slice 1 to the centre, so no
sizing at the top reaches it, and the route of the rest had moved it onto
a slower path. Setup was +22.6 ps at SS and hold +5.4 ps at FF. The trial
is not in the flow: both end on one pin over.

.. list-table::
   :header-rows: 1

   * - Top, SS, every standard-cell pin
     - ``route-07``
     - ``route-08``
     - load-pin trial
   * - pins over 320 ps
     - 8
     - 1 (``place7181/A`` 338.6 ps)
     - 1 (``place7225/A`` 362.4 ps)

The remaining misses are nets from a slice pin or a channel buffer across
a whole slice, where no repeater can stand. A buffer at the slice pin, in
the channel, or a stronger output buffer inside the slice would serve, and
both change the build.

``route-08`` also failed flat timing's hold at FF by 1.1 ps, on a path
that ``route-07`` met by 2.3 ps, so the sizing was reverted (2f5dd5a) and
the 8 slew pins of ``route-07`` stay listed. This is the fourth attempt at
the top's slew, after ``route-05``/``route-06``, ``eco-02``/``eco-03`` and
``cts-03``.
