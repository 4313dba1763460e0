place-01: first placement of both levels
========================================

The first full-size RTL (``SCALE_LANES`` = 32) was synthesized by ORFS and
taken through our own stages to detailed placement at both levels. Timing is
at SS with placement parasitics, ideal clocks, 5% derates, 10% on the memories
and 25 ps of uncertainty, with ``scan_en`` and ``scan_mode`` held as sign-off
holds them. Only ``repair_design`` ran after global placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Flops
     - Utilization placed
     - func WNS
     - func TNS
     - shift WNS
     - hold WNS
   * - ``cge_slice``
     - 24,198
     - 4,145
     - 61.4%
     - -60.8 ps
     - -10.99 ns (855)
     - +6,629 ps
     - +12.1 ps
   * - ``cge_top``
     - 31,160
     - 3,807
     - centre south 69.0%, north 54.2%
     - -73.9 ps
     - -6.06 ns (164)
     - +6,577 ps
     - +11.9 ps

Worst paths, from ``reports/paths_func.rpt``::

    slice  u_gradient.norm_fraction_q      -60.8 ps  from sample_time_q, partial_sum_q
    slice  g_pipe[*].u_pipe update_record  -35 ps    forwarded filter step
    top    u_outgoing ... macro_select_q   -72.1 ps  pending_q -> picker -> bypass compare
           SDFHx1 pending_q[1]/QN          136.5 ps  203 ps slew, 3 loads

Diagnosis and what followed:

- The credit buffers' bypass compared the slot's read address with the write
  address in the decision cycle, after the cyclic picker. The compare moved to
  the data cycle on registered addresses, beside the macro's access time.
- Many paths start at an SDFHx1 with about 200 ps of output slew. Placement
  gets a setup repair pass after ``repair_design``.
- The centre's south half carries the tap, stamp and stream registers and
  the credit path, and is 15 points above the north half. The plan allows
  about 60%.
- The top at 32 lanes has 31,160 cells against the planned 15,000. The lane
  count was set to 8 (see ``synth-02``).

Not run: clock tree, routing, any ``signoff`` timing check.
