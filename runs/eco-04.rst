eco-04: a repair on the routed database that keeps every wire
=============================================================

Finding C4 asks for a repair on the routed database that changes only the
cells it repairs and reroutes only the nets whose pins change, with a
net-by-net comparison that shows every other wire unchanged, itself seen
to fail once on a database where one untouched net was rerouted.
``eco-03`` tried the general repair of ``mk/eco.mk`` (resizing, new
buffers, rerouting among held wires) on the slice and did not converge.

The repair that the flow now runs is narrower: ``slew_repair``
(``runs/slew-02.rst``) swaps drivers to the SLVT cell of the same outline,
pins and routing-layer blockages, so no pin moves and no net needs a new
route. Its stage writes a DEF before and after the swaps, and make
compares them with ``tests/eco_wires/compare_def.py`` (every segment, via,
patch and pin of each net, and the supply nets' shapes), with no net
allowed to differ. A difference stops the stage and removes its database.

Runs
----

In ``route-10``, the release run from an empty build at 53096e4, 8
threads (the same stage on ``route-09``'s databases gave the same swaps):

.. list-table::
   :header-rows: 1

   * - Level
     - cells swapped
     - nets compared
     - nets that differ
     - stage time
   * - top
     - 92
     - 22,650 signal and 2 supply nets
     - 0
     - 1 min 36 s (two sessions and the comparison, from the log times)
   * - slice
     - 0 (no pin over 304 ps)
     - 25,718 signal and 2 supply nets
     - 0
     - 1 min 33 s

The top's comparison printed::

    compared 22650 signal and 2 special nets of build/flow/cge_top/slew_repair_before.def
    differ: 0 listed (of 0), 0 not listed
    nets changed by layer: none
    PASS compare_def: every net outside the list kept its wires

Negative case
-------------

On copies of the top's stage output from ``route-09``'s databases (the
same swaps as ``route-10``; ``slew_repair.odb`` as ``eco.odb``,
the after DEF as ``eco.def``, the before DEF, empty reroute lists), one
untouched net, ``_00004_``, was rerouted among all other wires held, and
spliced back, by ``mk/eco.mk``'s own negative target, at 4 threads::

    make -o <copy>/eco.odb check-eco-wires-negative ECO_OUT=<copy> ECO_DESIGN=cge_top \
      ECO_LEVEL=top ECO_SDC=flow/sdc/cge_top.sdc ECO_BAD_NET=_00004_ NUM_CORES=4

The reroute took 27 s (one round, 0 router violations, 22,649 nets held
with 485,740 shapes) and the splice 19 s. The comparison then failed, and
named that net only::

    DIFFER _00004_ NETS only-before 21 only-after 25 pins 0 layers M2,M3,M4,V2,V3
    differ: 0 listed (of 0), 1 not listed
    FAIL compare_def: wires changed outside the list
    compare_def rejected the rerouted _00004_, as it should

The script's hand-written cases (``make check-eco-wires-cases``, now in
``make ci``) fail on a moved segment, a changed supply shape, a moved pin
and a patch, and refuse a truncated DEF and an unknown via.

What stays open
---------------

A repair that resizes cells or adds buffers on the routed database, and so
moves pins, is not in the flow: ``eco-03``'s reroute among held wires did
not converge on the slice. The A1 respin's ECO (``mk/a1_eco.mk``) reroutes
only its changed nets among held wires and converged on both levels, but
its nets connect spare cells that are already placed.
