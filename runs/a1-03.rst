a1-03: A1 on the route-06 databases
===================================

``make a1 NUM_CORES=8`` was run on ``route-06``'s build (clean clone, A0
from commit c8d8a3f) with the A1 scripts of 28f00cd, and then again with
each fix below. Sign-off's frozen check was run alone on the results
(``--only frozen``).

What failed, and the fixes
--------------------------

- ``a1_top.tcl`` stopped at once: ``a1_eco: 0 NOR2 cells read both kind_q
  bits``. In ``route-06`` each ``u_incoming.kind_q`` QN reaches its NOR2
  through a BUFx6f that the repair stages added (``place6939``,
  ``place6941``), with a hold cell beside it. The loads are now followed
  through BUF and HB cells (``buffered_loads`` in ``eco/a1_patch.tcl``).
- The top's comparison against the A1 synthesis then found 1,674 of 12,292
  points different, all register clocks (``.IQN.c``) behind the copies of
  clock gates that ``cts.tcl`` has made at the top since 6309a3d. As boxes,
  a gate and its copy were two unrelated cut points. ``eco/a1_compare.tcl``
  now reads each ICG as ``CLK & (ENA | SE)``. After the fix: slice 13,082
  points, top 12,196, none different. ``make check-a1-compare-negative``
  still rejects its register fed from the wrong net.
- Sign-off's frozen check failed on M1 with 32 changes on the slice, each a
  new V1 via named by its net (``a1_00 (VIA12 new at 78.435 32.049)``). With
  the 16 spare cells in ``frozen.except`` it failed again (``16
  frozen.except names that match no change``). The except lists therefore
  name nets. With ``a1_*``, ``spare_g*_tie_*``,
  ``u_gradient.round_value_q*`` and ``u_gradient.round_stale_q`` the slice
  passed (``layer/M1: frozen.except allows 32 changes``). On the top the
  A0 nets that the patch joins have generated names (``_05904_``,
  ``net6300``, ``clknet_leaf_33_core_clk_regs``), which the next A0 route
  renames, so they stay in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_slice``
     - ``cge_top``
   * - spare cells used
     - 16
     - 21
   * - nets rerouted
     - 32
     - 53
   * - equivalence with the A1 synthesis
     - 13,082 points, 0 differ
     - 12,196 points, 0 differ
   * - ECO route
     - 0 violations
     - 0 violations
   * - router markers in the 20 um squares, A0 and A1
     - 25 and 25, none new
     - 84 and 88, 4 new
   * - layer comparison below M2
     - every layer equal
     - not run (no A1 GDS)

The top's four new markers are one spot, M3 at (271.33, 26.32) um, a
Metal Spacing and three EOL keep-outs across the vertical M3 wire of
``net6300``, which A1 reroutes. A0 has markers of the same shape at x =
271.33 um (y = 52.93). The router reported no violation in its own
session, so the fault lies between the route and the splice. It was not
traced further, and ``make a1-top`` stops there.
