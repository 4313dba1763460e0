route-06: cge_slice signed off, cge_top open on clock and data slew
===================================================================

``make -j2 signoff NUM_CORES=8`` at commit c8d8a3f ran in the clean clone
and build folder of route-05 (1b4f3ea, from an empty build). The commit
changes ``cts.tcl`` and ``final.tcl``, so every stage from the clock tree on
ran again for both levels, and the top from its floorplan, since the slice
views were written anew. Stages before the tree kept their content stamps.
It is therefore not a run from an empty build at one commit, which stays
to be done.

The commit names the top's clock delay buffers apart from their nets (in
route-05 ``clock_root_delay8116`` was both, which stopped every reader of
the netlist), balances the slices against the longest clock path of their
view (229.9 ps) instead of the middle (190.6 ps), and makes the final stage
fail on an instance named as a net.

.. image:: top_routed.png
   :alt: routed cge_top

.. image:: slice_routed.png
   :alt: routed cge_slice

Slices in green, register files and banks in cyan, standard cells in
grey, every clock net in red; signal wires and the grid are not drawn
(``flow/scripts/routed_image.tcl``).

Results
-------

``signoff run`` gave SIGNOFF PASS for ``cge_slice`` (27 passed) and SIGNOFF
OPEN for ``cge_top`` (26 passed, open: clocks, electrical). Our scan shift
(5 chains, 122 s), four-state, and flat timing passed; ``targets`` failed
on the skew between the top's and the slices' port registers only.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice
     - top
   * - setup WNS at SS, func
     - +30.5 ps
     - +19.6 ps
   * - hold WNS at FF, func
     - +1.0 ps
     - +2.7 ps
   * - slew misses at SS
     - 0
     - 24, worst 441 ps (``_13385_/Y``)
   * - clock slew at TT
     - 45.3 ps
     - 120.0 ps on 31 of 3,135 pins
   * - port skew at SS
     - 18.0 ps
     - 42.9 ps (at most 44.4)
   * - router violations, DRC, LVS
     - 0, passed, passed
     - 0, passed, passed
   * - static IR drop, VDD and VSS
     - 0.20%, 0.21%
     - 1.70%, 1.54% (with the slices, 1.90% and 1.76%)
   * - power (TT, workload)
     - 28.5 mW
     - 195.3 mW with the four slices
   * - die area
     - 8,132 um2
     - 42,783 um2
   * - detailed route
     - 7 rounds to 0
     - 7 rounds to 0, 19.4 min, 12.5 GB peak

Flat timing of both netlists with their SPEFs (``make flat-timing``): setup
+19.6 ps at SS and +203.3 ps at FF, hold +17.7 ps at SS and +2.1 ps at FF in
func, crossings into the slices +87.5 ps setup and +4.6 ps hold at worst.
Spares 3.26% (slice) and 3.41% (top), SLVT 13.2% and 5.9%.

What stays open
---------------

- Clock slew at the top. In route-05 the worst pin sat on
  ``clknet_leaf_29_core_clk_regs``, a BUFx8 leaf with 10 sinks from 42.7 to
  49.9 um in y, which reaches the clock pins of credit buffer 2 and scale
  buffer 2 (25 fF a pin) as well as eight registers. The register files'
  clock pins are hung on the nearest leaf after the tree is built, so the
  probable cause is that load. The other 30 pins were not traced.
- Data slew at the top: 24 pins at SS, none at TT or FF. The routed-database
  repair stage is not yet part of the flow.
- Skew between the top's port registers and the slices': 52.0 ps at SS
  (91.0 in route-05). The slices now sit within the top's range, but the
  top's own 282 port registers span 46 to 52 ps, against 30 allowed for
  the pair, so the top's gated branches must come closer together.
