hb-01: delay cells for hold repair at the top
=============================================

``route-03`` left 472 of the top's 497 route violations in the centre's
south-west corner, where about 2,000 hold buffers on the fabric inputs
fill the rows to 80 to 90%. The bar on ``*xp*`` cells, which synthesis and
the resizer share, also takes the kit's HB delay cells.

We reran the top's clock tree and global route stages from the
``route-03`` placed database with the HB cells freed for hold repair only
(``repair_hold`` in ``open.tcl``), at 8 threads, and judged at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-03``
     - HB cells free for hold
   * - hold cells after the tree
     - 4,027
     - 1,788
   * - hold cells at global route
     - 448
     - 443
   * - wire length at global route
     - 423,952 um
     - 400,629 um
   * - overflow
     - 0
     - 0
   * - cell area
     - 37,607 um2
     - 37,505 um2
   * - worst setup at global route (flow's estimate)
     - -757.6 ps
     - -736.6 ps
   * - densest 10 um bin at the south edge
     - 90.0 um2 of cells, 614 cells
     - 90.0 um2, 537 cells

Hold now takes half as many cells and 5.5% less wire, but the same area,
so the corner stays as full as before. The change goes into the flow since
it leaves fewer pins and wires to route there. The crowding itself still
has to be dealt with, for example by giving the fabric inputs' capture
registers an earlier clock, which the port budgets count from the mean,
or by spreading the hold cells. Detailed routing of this variant was not
run.
