route-04: commit 35aef26 from an empty build, stopped in the slice's route
==========================================================================

``make -j2 signoff NUM_CORES=8`` at commit 35aef26 (fitted layer RC,
repair margins at global route, clock gate copies, and the top's centre
fence, spread fabric pins and HB4 input buffers). It shared the machine
with other runs of 4 to 6 threads.

The slice
---------

At global route, from the placement estimate with the fitted RC (rc-01),
func mode at SS and hold at FF::

    worst slack max 5.8      tns max 0.0      worst slack min 13.5
    max slew violations 0
    Design area 5505 um^2 71% utilization   (66% placed)

Its detailed route went from 22,595 violations to 47 in 14 rounds and to 1
in 34, in about 90 minutes, and then stayed at 1 while each round grew
longer (31 minutes for the 42nd). That last marker is an M3 spacing
between a signal net and VSS at (59.17, 34.56) um, where an AO21, a copy of
a queue entry's clock gate and a BUFx12f leaf buffer stand together beside
the grid's via stack. The run was stopped in the 46th of its 64 rounds,
since it could not end in the session, so the top was not built from it.

.. list-table::
   :header-rows: 1

   * - Rounds
     - 1
     - 5
     - 10
     - 14
     - 17
     - 22
     - 34
     - 46
   * - violations
     - 22,595
     - 1,484
     - 364
     - 47
     - 14
     - 7
     - 1
     - 1

The same global-route database was then routed again in a scratch folder
with 20 rounds, to give its timing after extraction. That route ended at 12
markers, and the flow's ``final.tcl`` (extraction with sign-off's rules and
cut resistances, read back per corner, which equalled sign-off on
``route-03``) then read, in func mode::

    slow  setup WNS    -45.4 ps TNS     -359.3 ps | hold WNS    16.2 ps
    fast  setup WNS    238.3 ps TNS        0.0 ps | hold WNS     0.5 ps

.. list-table::
   :header-rows: 1

   * - Slice after extraction
     - ``route-03`` (sign-off)
     - ``route-04`` (final stage, 12 markers)
   * - setup WNS at SS
     - -43.4 ps
     - -45.4 ps
   * - setup TNS at SS
     - -3.92 ns (343 endpoints)
     - -0.36 ns
   * - slew and capacitance misses at SS
     - 396
     - 23
   * - hold WNS at FF
     - +5.7 ps
     - +0.5 ps

The fitted RC and margins took most of the failing endpoints and slew
misses away, but the worst path (``u_gradient.numerator_difference_q[15]``)
read +5.8 ps at global route and -45.4 ps after extraction, a gap of 51 ps
on one cone that rc-01 did not cover. Sign-off was not run on this
database, since its route is not clean.

The top
-------

The top's global-route database of cts-02 (35aef26, on the ``route-03``
slice views) was routed in a scratch folder with the flow's
``detail_route.tcl`` at 4 threads, since this run never reached the top.

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 4
     - 7
     - 12
     - 15
     - 16
   * - ``route-03`` top
     - 9,313
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 479
   * - cts-02 top
     - 11,715
     - 3,588
     - 592
     - 182
     - 73
     - 30
     - 29

It ends at 29 violations after the 16 rounds that the stage allows, so it
is still a failed stage. Its markers, timing and sign-off were not read in
this session.

What is open
------------

- The slice's route needs a way past its last markers: a clock gate copy
  and a large leaf buffer should not sit against the grid's via stacks, or
  the stage needs a repair round of its own on the routed database.
- The top of this commit has not been routed from its own slice views, and
  its route of the older views ends at 29.
