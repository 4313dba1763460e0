place-02: both levels placed within the period
==============================================

The RTL after the first placement's fixes (bypass compare in the data cycle,
slice paths reworked) with ``SCALE_LANES`` = 8, taken through the flow at 8
threads from an empty build folder (``make all``, 9 min 49 s). Timing is at SS
with placement parasitics, ideal clocks, 5% derates, 10% on the memories and
25 ps of uncertainty, with ``scan_en`` and ``scan_mode`` held as sign-off holds
them.

What changed in the flow since ``place-01``:

- Placement's repair had strung the 4,200 ``scan_en`` loads on one buffer
  chain about 1.9 ns long. The repair stage now builds a clustered tree for it.
- Port buffers go in before global placement, and the placer's target density
  is 0.65. At 0.8 it packed the scale lanes against the south pins that feed
  them.
- A setup repair pass follows ``repair_design``, with the scan controls held
  low as in function mode. Most of its work was sizing up SDFHx1 drivers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_slice``
     - ``cge_top``
   * - cells at synthesis (without buffers and ties)
     - 23,626 (20,322)
     - 15,125 (14,004)
   * - flops, clock gates
     - 4,245, 63
     - 3,135, 32
   * - placed cells (no taps, no macros)
     - 22,748
     - 18,310
   * - die
     - 90.18 x 90.18 um
     - 460.35 x 92.61 um (4.97:1)
   * - utilization at synthesis, placed
     - 54.0%, 59.8%
     - centre 54.9%, 62.8%
   * - func setup WNS, TNS
     - +19.4 ps, 0
     - +16.2 ps, 0
   * - shift setup WNS
     - +6,553 ps
     - +6,561 ps
   * - hold WNS (ideal clocks)
     - +11.9 ps
     - +10.7 ps
   * - SLVT share
     - 14.1%
     - 4.2%

Utilization of the top's regions, from ``reports/utilization.rpt`` and the
same count on the earlier stage databases:

.. list-table::
   :header-rows: 1

   * - Region
     - before spares and repair
     - placed
   * - west strip
     - 16.5%
     - 18.7%
   * - centre south
     - 62.0%
     - 64.5%
   * - centre north
     - 58.2%
     - 61.0%

Worst paths, all met::

    slice  g_queue[*].u_queue.g_entry[*].delay_q   +19.4 ps  from sample_time_q (stage 3)
    slice  g_pipe[2].u_pipe.update_record[63]      +20.1 ps  forwarded filter step (R11)
    slice  u_gradient (multiply, reciprocal)       more than +20 ps (R10)
    top    u_scale.qm_scale_data[*]                +16.2 ps  from the scale buffer read (R10 lane path)

Open after this run:

- The centre's south half starts at 62.0% against the plan's "about 60%".
  Sizing the centre for about 53% at synthesis (a few microns wider) would
  bring it there. The outline is set at RTL freeze.
- With the scan ports left free, as the flow must leave them, the flow's own
  view fails on ``scan_mode`` into the slices' reset input (-625 ps) and on
  ``scan_en`` into the ToD flops against the crossing bound. Sign-off holds both
  ports, so these paths do not exist there.

Not run: clock tree, routing, hold repair, any whole ``signoff`` run.
