slew-04: the slew repair's report keyed by net
==============================================

``slew-02`` found that ``flow/scripts/slew_repair.tcl`` keyed the drivers
of over-threshold nets by instance, so that a slice driving several such
nets was named with one of them. The report now keys them by net; a cell
that drives two such nets is swapped once and the second net is listed as
``also``.

Check
-----

The find step of the new script (0f1d0ec, with the slice pin budgets that
it now reads) ran on the rebuilt release 1.0 top's ``detail_route.odb``
(``budget-01``, the database that ``route-10``'s stage read), 4 threads,
and its report was compared with release 1.0's report of the same step on
the same database by a short script (not committed; it matched ``swap``,
``unrepaired``, ``also`` and ``constant`` lines by net).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0's report
     - new report
   * - nets swapped (release 1.0: 92 drivers)
     - 92 named
     - all 92 named
   * - nets driven by a slice over the threshold
     - 1 named: ``cfg_rdata[8]`` (``u_slice0``)
     - 2 named: ``cfg_rdata[8]`` and ``slice_scan_out[2]`` (both ``u_slice0``)
   * - nets over the threshold in all
     - 94
     - 170, since a slice's input is now taken at 95% of its budget (280 ps
       for most groups) rather than at 304 ps

The script's thresholds for slice inputs come from
``flow/sdc/cge_slice_budgets.tcl`` (``budget-01``); release 1.0's views
carried no limit, so this database is not one that release 1.1 signs off.
