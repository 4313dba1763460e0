route-08: make signoff with the top's driver sizing
===================================================

``make -j2 signoff NUM_CORES=8`` ran at commit 456ea8e in a clean clone
with an empty build folder, from 23:00 to about 01:45. Against ``route-07``
it carried two changes: the A1 splice widens patches that only touch their
via (``a1-04``), and the top's global route sizes up drivers left over 70%
of the slew limit (``slew-01``). The make target ended with ``make
signoff: not passed: cge_top flat-timing targets cge_top_a1``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
   * - ``cge_slice``
     - SIGNOFF PASS, 27 passed (the same figures as ``route-07``)
   * - ``cge_top``
     - SIGNOFF FAIL, 27 passed, failed: electrical
   * - ``cge_slice_a1``
     - SIGNOFF PASS, 28 passed
   * - ``cge_top_a1``
     - SIGNOFF FAIL, 27 passed, failed: electrical, open: frozen

The A1 top was built and signed off by make for the first time: the router
check found 116 markers before and after, none new, and routing, DRC, LVS,
equivalence and clocks passed. Frozen stayed open on the 20 A0 nets that
the patch joins (``_00498_`` and 19 more), which ``signoff/pending`` listed.

What the driver sizing did
--------------------------

.. list-table::
   :header-rows: 1

   * - Top
     - ``route-07``
     - ``route-08``
   * - slew pins over 320 ps at SS
     - 8, worst ``_13401_/Y`` 348.8 ps
     - 1, ``place7181/A`` 338.6 ps
   * - setup at SS, hold at FF (sign-off)
     - +23.2 ps, +4.3 ps
     - +24.8 ps, +3.5 ps
   * - flat timing, hold at FF
     - +2.2 ps (crossings +2.3 ps)
     - -1.1 ps on one endpoint
   * - top-to-slice skew at SS
     - 54.9 ps
     - 54.5 ps

The one slew pin is the load of a BUFx3 that legalization put in the
channel between slices 2 and 3, driving 109 um over slice 2 to the centre.
The sizing loop read only the drivers' own outputs, and sign-off reads
every pin. Flat timing failed hold in func mode at FF on one path::

    Startpoint: u_slice1/u_regs.cfg_rdata[7]$_SDFF_PP0_
    Endpoint: u_config.slice_rdata_q[23]$_DFF_P_
      195.6   clock network delay (launch, inside slice 1)
      271.3   clock network delay (capture, at the centre's west end)
       41.9   hold8184/Y (HB4xp67_ASAP7_75t_R)
       -1.1   slack (VIOLATED)

The top's own hold repair, which reads the slice's timing view, left this
path +3.5 ps; flat timing reads it 4.6 ps worse, as the closing notes warn
for a block's hold. The capture register sits 75 ps after the launching
one, which is the top-to-slice skew of ``cts-04`` again.

Decision
--------

A hold miss at FF is worse than the 8 slew pins of ``route-07`` (at most
28.8 ps over the limit at SS, none at TT or FF), so commit 2f5dd5a
reverts the sizing. Its flow is then ``route-07``'s but for the A1 splice.
