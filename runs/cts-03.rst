cts-03: memory clock pins and the top's slew after global route
===============================================================

Runs of the top's clock tree and global route at 4 threads on
``route-06``'s placed top (commit 1b4f3ea's placement, c8d8a3f's slice
views), with the working copy that became commit 9d7029c. The first figures are
the stages' own estimates. A routed trial followed (below).

Causes
------

- Clock slew. ``cts.tcl`` hung each register file's ``wclk`` and ``rclk``
  (25 fF each) on the nearest leaf of the register tree. Every register
  file landed both pins on one leaf, and ``clknet_leaf_29_core_clk_regs``
  took four, 100 fF beside its ten registers. The worst of the 31 clock
  pins over 60 ps at TT in ``route-06`` sat on such a leaf. The other 30
  were not traced.
- Data slew. The 24 slew misses of ``route-06`` at SS are mostly INVx2 and
  INVx3 driving a bit of ``u_tap.west_data`` or ``east_data`` from the
  centre to two slices, 117 to 168 um. The global-route repair had left no
  slew miss in its estimate, yet routing the saved ``global_route.odb``
  again gave 374 ps on ``u_tap.west_data[162]`` (``_13385_``), and
  sign-off's extraction 441 ps (51.4 fF). The setup and hold repairs and
  the legalization after them, up to 60 um at the top, undid part of the
  design repair.

Fixes
-----

- Each memory clock pin at the top gets a copy of its leaf's driver, on
  the same input net and beside it (``clock_memory_buffer_0`` to ``_15``,
  all BUFx8). The slice, whose leaves carry one SRAM clock pin each and
  met the limit, is left as it was.
- The top's design repair keeps 25% of slew in hand (the ratio 441 / 374
  is 1.18), and runs a second time after the incremental route, with a
  legalization of at most 20 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-06``
     - ``cts-03``
   * - hold buffers at the tree stage
     - 1,794 and 111
     - 1,717 and 49
   * - slew misses found by the first design repair
     - 131 (15%)
     - 235 (25%)
   * - second design repair
     - none
     - 108 found, 14 cells resized
   * - setup at SS, global-route estimate of the saved database
     - +19.6 ps after extraction
     - +25.4 ps
   * - hold at FF, same estimate
     - +2.7 ps after extraction
     - +4.5 ps
   * - slew misses at SS, same estimate
     - 24 after extraction
     - 5, worst ``_12985_`` 403.6 ps

A fresh global route of the saved database still finds five slew misses
against the 320 ps limit, because it routes the long centre-to-slice nets
differently from the incremental route that the repair saw.

Routed trial
------------

The trial database was then routed (16 rounds at most, 6 threads, 25 min,
peak 11.9 GB) and finished, and sign-off's parasitics, clocks, slack and
electrical checks were run on it alone (``--only``, 6 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-06``
     - ``cts-03`` routed
   * - clock slew at TT
     - 120.0 ps, 31 pins over 60
     - 19.3 ps, none over
   * - setup at SS
     - +19.6 ps
     - +23.2 ps
   * - hold at FF
     - +2.7 ps
     - +4.3 ps
   * - data slew at SS
     - 24 pins, worst 441 ps
     - 8 pins, worst ``_13401_/Y`` 348.8 ps

The clock fix holds. The slew misses fall to a third but remain, on the
same kind of net, so ``cge_top:electrical`` stays open. Router, DRC, LVS
and IR were not run on the trial.
