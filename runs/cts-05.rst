cts-05: facing roots for the top's registers that face the slices
==================================================================

The fourth attempt at the skew between the top's registers that face a
slice and the slice's own port registers (at most 30 ps; 54.9 ps at SS in
release 1.0). ``cts-04`` found three causes: stray registers in the east
channel (``place-04`` removes them), a 39 ps spread among the facing
registers of a pair, and the slices' pins set 5 ps early to 23 ps late
against them on the global route's estimate. This run records the trials
of the clock tree stage for the second cause, and of a clock offset stage on
the routed database for the third.

All trials ran ``flow/scripts/cts.tcl`` (and ``global_route.tcl``) on the
placed top of ``place-04``'s last trial (release 1.0's slice views), at 6
threads (4 for the last), outside make. Arrivals are at SS, from the
placement estimate with the clock wires' M5 RC that the stage uses, unless
stated.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - 1
     - facing registers found from the slices' pins; each gate copy split
       by the slices its registers face, the ungated ones put behind a
       BUFx12f per group of 48 within 20 um; the roots brought to their
       latest mean arrival with BUFx2 cells at their inputs
     - only 2 facing registers found: the timer's names have bare brackets
       and the database's escaped ones. Found by the database's names
       after that: 602 facing registers.
   * - 2
     - as 1, with the names fixed: 65 roots (44 buffers)
     - the tree builder put up to two levels of buffers below roots of 2 to
       18 registers; roots' registers 383.2 to 416.6 ps on the global-routed
       database; ``tests/targets/run.sh top`` at global route (its default
       clock RC) read the facing registers over 28 ps and each slice's skew
       at 39.3 to 42.2 ps
   * - 3
     - groups of at most 24 within 15 um, facing gate copies as ICGx5, and
       the builder's 258 buffers below the roots taken out after the build,
       so that each root drives its registers; the roots equalized by the
       middle of their registers' range
     - registers under one root within 2 ps; roots 204.0 to 288.4 ps before
       the delay cells and 281.4 to 305.7 ps after 271 of them (a BUFx2
       before a root gives about 24 ps, not the 15 assumed, so they
       overshot). The global route then stopped on two cells that the
       second legalization at {20 10} could not place (DPL-0036); at
       {60 30}, as the first, it passed (in 0f1d0ec).
   * - 4
     - BUFx2 cells while more than 12 ps early, then each root's cells
       (root and delay cells) to the Vt twins whose measured shifts come
       nearest
     - 276.7 to 300.9 ps after 254 delay cells, 284.5 to 300.1 ps after
       139 Vt swaps (15.6 ps); but the stage's saved database read 378.7 to
       410.7 ps (32.0 ps): the setup and hold repairs after it (about 1,700
       hold buffers) and the centre's legalization moved the roots and
       their delay cells apart again
   * - 5
     - a second pass of 4 after the last legalization, with its delay cells
       legalized at {60 30} (at {20 10} it stopped with DPL-0036)
     - 407.5 to 443.0 ps before it, 431.8 to 468.3 ps after 111 delay cells
       and their legalization, 439.3 to 478.5 ps after 162 Vt swaps: worse,
       so not taken

Trial 4 is the clock tree stage of release 1.1 (0f1d0ec). What the tree
leaves is taken up on the routed database by ``flow/scripts/clock_offset.tcl``:
on the extracted database, each facing root and its delay cells take the
Vt twins that bring it nearest the roots' median, and then each slice's own
trunk (root buffer at the port, repeaters, delay buffers, pin buffer) the
twins that centre the slice's port registers on its facing registers. No
cell moves and no wire changes, which the stage's wire comparison checks.
On the rebuilt release 1.0 top (no facing roots), the trunk swaps moved the
pins of slices 1 to 3 by +18.5, +15.4 and +18.8 ps against wanted shifts of
+18.6, +15.5 and +18.9 ps, with hold at the slices' pins 17.2, 14.5 and
53.4 ps at FF, and no wire changed.
