route-01: the slice to GDS
==========================

First full pass of ``cge_slice`` from the placed database through the clock
tree, global and detailed routing, the final database and GDS, and its views
for the top (``make slice`` at 8 threads, commit 043533b with the fixes
below). Sign-off ran on the result in full (``signoff run
signoff/cge_slice.toml -j 4``, about 16 minutes).

Global route did not converge at first. With the stock 25% reserve on every
layer the router spent round after round taking the tree's double-spacing
rule off one gated clock net at a time (``GRT-0273``), and a test run on the
tree's database with the rules cleared still ended with 409 overflows after
ten extra rounds, most on M3 at the banks' pin edges and between the pipes::

    M3   220956   173524   78.53%   2 / 4 / 216
    M5   160152   104765   65.42%   1 / 2 / 125
    Total 709231  453901   64.00%  11 / 8 / 409

The global-route stage now clears the rules, keeps 25% on M2 for pin access
and 15% above it, which routed with no overflow (56.7% of resources used).
Detailed routing then took 46 minutes and 33 rounds to reach no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - clock tree
     - 1,976 hold buffers after the tree, 250 more at global route
     - latency 241 ps, skew 75 ps at SS
   * - global route overflow
     - 0 (was 409 with the stock reserve)
     - none
   * - routed violations
     - 0 after 33 rounds
     - router 0, DRC 0 judged (18,127 markers in stock-block rules)
   * - setup at SS, func
     - -36.2 ps (scan ports free, extraction timed in the same session,
       which ``eco-01`` found undercounts)
     - -43.4 ps, 343 of 8,844 endpoints, TNS -3.92 ns
   * - hold at FF
     - -32.7 ps (scan ports free)
     - +5.7 ps
   * - slew at SS
     - not reported
     - 396 pins over 320 ps, worst 401 ps on a scan input
   * - placed cells, utilization
     - 25,833 cells
     - 69.0% of the core with banks
   * - IR drop, power
     - not run
     - 0.21% (1.5 mV), 29.1 mW

The setup misses sit on the flags and records of the pipes, which the route
lengthened after the last repair at global route. The slew misses are long
scan and hold-buffer wires that only extraction shows. Both call for a
repair on the routed database (an ECO stage), which is not written yet.
Gate-level simulation from all ones failed in the first cycle, because the
bench judged the outputs before reset had reached them. The structure check
failed on the upper 16 bits of the configuration bus, which the slice
neither stores nor drives; they are now listed under ``[[allow]]``.
