route-03: both levels from an empty build
=========================================

The build folder was empty at the start of this run, so ``make -j2 signoff
NUM_CORES=8`` rebuilt both levels from the committed files and then ran
``signoff`` on each level and our own checks. The slice came from commit
8cfa548 and the top from 6cfb749. Two changes went into the top:

- The 891 fabric pins are placed by ``pins_top.tcl`` in name order and
  evenly over the centre's south edge, alternately on M5 and M7 tracks
  (``route-02`` had them packed at the west end by the pin placer).
- ``core_clk`` is fixed in the middle of the centre's north edge. Left to
  the pin placer it went to the east end, and the tree builder then put two
  buffers over slice 1 that legalization could not place (DPL-0036).

The final stage now reads its SPEF back for each corner with sign-off's cut
resistances. The slice's ``final_timing.rpt`` then reads exactly what
sign-off reads (setup -43.4 ps in func at SS, hold +5.7 ps at FF).

.. image:: top_routed.png
   :alt: routed cge_top

The slice came out identical to ``route-01``. The top's route started at
9,313 violations (13,033 in ``route-02``) and went down to 497 after 16
rounds, the most it is allowed. Of those, 472 lie in the 20 x 20 um at the
centre's south-west corner. Cell density there, from the global-route
database in 10 um bins::

    BIN 210,0   area 90.0 um2  cells 614  hold buffers 276
    BIN 200,0   area 86.5 um2  cells 543  hold buffers 215
    BIN 260,0   area 87.6 um2  cells 788  hold buffers 473
    BIN 210,10  area 73.9 um2  cells 678  hold buffers 279

Tracing each hold buffer within 20 um of the south edge back to its source
gives 1,150 on ``fab_cin_data`` and 849 on ``fab_hdr_data``. The locked
port limit puts the fabric inputs' minimum delay at 0 from the mean clock
arrival, so each input bit needs its capture register's late clock, the 5%
derate and the hold time made up in buffers, about four a bit. The next
run frees the kit's HB delay cells for hold repair only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-02``
     - ``route-03``
   * - router violations (sign-off)
     - 8,724 after five rounds
     - 479 after 16 rounds
   * - DRC markers judged, LVS shorts
     - 684 or more (376 M4.S.2, 228 M5.S.2, 80 M4.AUX.3 and others), 114
     - 68, 56
   * - setup at SS, func
     - -93.6 ps, 261 endpoints
     - -103.7 ps, 245 endpoints, TNS -5.57 ns
   * - output setup at SS
     - -72.4 ps, 19 outputs
     - -30.1 ps, 17 outputs
   * - hold at FF
     - -13.3 ps, 58 endpoints
     - -11.6 ps, 38 endpoints
   * - slew at SS
     - 292 pins, worst 1.156 ns
     - 245 pins, worst 490 ps
   * - port skew at SS, clock slew at TT
     - 81.8 ps, 199 ps
     - 67.3 ps, 135 ps
   * - IR drop VDD, VSS
     - 3.87%, 3.58%
     - 3.87%, 3.58%
   * - power
     - 197.5 mW
     - 197.7 mW

``signoff run`` gave SIGNOFF OPEN for the slice (slack, electrical) and
SIGNOFF FAIL for the top, since the unread-input allowances had cleared the
structure check while its pending row stood. A later ``--only`` run of
structure, crossings, equiv and rtl on the same database passed all four
with the allowances for the reserved bits, the slices' scan_in pins held
at 0, and without the shift-mode reset entry; their rows are removed.

The IR map shows that the drop is not only at the register files. Standard
cells reach 2.63% and the slices' supply pins 2.51%, so the M8 and M9 mesh,
fed only on its 21 M9 straps, limits the whole top. The target script
splits it as 0.20% in the slice and 3.87% at the top (VDD).

The scan shift passed on all five top chains (123 s) and on the slice. The
four-state run passed. Flat timing failed setup by 103.7 ps and hold at FF
by 19.9 ps, with the worst hold crossing into slice 0. The target script
failed the top-to-slice skew (up to 117.1 ps against 30) and the IR split.

``make signoff`` took 3 h 17 min at 8 threads from the slice's clock tree
on, after 5 minutes for synthesis and placement of the slice in a first
start that was stopped to change the top's pins. For about 2.5 hours of it
a 6-thread repair run (``eco-02``) shared the 15 cores, which slowed both
detailed routes.
