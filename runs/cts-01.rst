cts-01: balancing the top's register tree
=========================================

The top misses its skew to the slices (117.1 ps at SS against 30 in
``route-03``) because its own tree spreads over 300 ps. The tree builder
balances its gated branches only coarsely, and ``-balance_levels`` changed
nothing here: the registers' clock arrivals from the tree stage's
estimate were the same to 0.1 ps with and without it::

    without  5%: 356.1  50%: 381.4  95%: 405.4  max 480.3 ps
    with     5%: 356.1  50%: 381.4  95%: 405.8  max 479.8 ps

We then tried delay buffers in front of each early leaf, in a copy of the
clock tree stage on the ``route-03`` placed top with one thread, outside the
flow. Each of the 318 nets that feed the top's registers was timed by its
latest register, and a BUFx4 went in front of its driver while it was more
than 12 ps ahead of a fixed target, the 97th percentile of the first
timing (402.6 ps). The slice trunk loop ran after it as in the flow.

.. list-table::
   :header-rows: 1

   * - Registers' clock arrival at SS (estimate)
     - Tree alone
     - Leaves balanced
   * - 5% to 95%
     - 356.1 to 405.4 ps
     - 388.3 to 441.3 ps
   * - 25% to 75%
     - 374.4 to 395.5 ps
     - 416.9 to 430.5 ps
   * - latest (u_scale lane 3, u_time)
     - 480.3 ps
     - 542.9 ps
   * - slices' registers (pins plus insertion)
     - 389.5 ps
     - 423.4 ps
   * - buffers added
     - none
     - 701

The middle of the spread narrows and the slices now sit on the top's
median, but the latest registers, in the west strip (``u_time``) and behind
lane 3's clock gate, moved later instead of earlier, so the change is not
in the flow. A target that moving quantile chased upwards (1,207 buffers)
was worse. Those branches need their own fix, such as a shorter path from
the root to the west strip, before the leaves are balanced.
