route-11 and route-12: the first runs of the release 1.1 flow
=============================================================

Both are ``make -j2 signoff NUM_CORES=8`` from an empty build in a fresh
clone beside the locked files (``/work/rel11``, ``/work/rel12``), meant as
release 1.1's run. Neither reached sign-off.

route-11 (0f1d0ec)
------------------

Started at 17:27. For its first hour it shared the machine with the
trials of ``cts-05`` (4 to 6 threads) and a CI run, and from 19:07 with
``route-12`` and from 19:45 with a third clone (cb3d414) and CI, at lower
priority.

- Slice: the flow's final report read setup +32.9 ps at SS and hold +0.6 ps
  at FF (func, two corners loaded); the slew repair stage found no pin over
  its threshold. Its views carry the budgets (20 groups). The slice's own
  port registers lag its pin by 202.5 to 243.6 ps at SS (placement estimate
  of ``make targets``), a 41 ps spread against 19 ps in release 1.0.
- The slice's SDC put ``set_input_transition`` on its inputs. CI's early
  sign-off of the same commit failed ``sdc`` on it (``driver/func`` and
  ``driver/shift``: 236 inputs with no ``set_driving_cell``, which the
  specification's entry in ``signoff/cge_slice.toml`` wants as
  BUFx4_ASAP7_75t_R), so the slice's sign-off in this run could not pass.
  In the timer a driving cell overrides an input transition (read on the
  slice: 280 ps alone, 23.5 ps with BUFx4 set, 23.5 ps again with the
  transition set after it).
- Top, global placement: 0 core_clk registers or gates outside the centre
  (``place-04``).
- Top, repair at placement: 75 slew misses, 268 buffers on 109 nets, most
  of them the long nets to slices 0 and 3 that the views' limits now
  expose.
- Top, clock tree: 602 facing registers on 102 roots (64 buffers), 243
  builder buffers taken out below them; roots 193.8 to 289.7 ps before, and
  282.7 to 300.4 ps after 236 delay cells and 149 Vt swaps; 1,706 and 12
  hold buffers.
- Top, global route: no overflow; 71 slew misses repaired with 124 buffers,
  116 hold buffers, 8 more slew misses at the second repair. ``make
  targets``' script on the global-routed top (its placement estimate)
  read the facing registers at 291.2 to 330.3 ps and the skew to slices 0
  to 3 at 51.4, 86.4, 86.4 and 51.4 ps at SS; the pins of slices 1 and 2
  read 35 ps later than those of slices 0 and 3 there, against 6 ps in the
  stage's own estimate with the clock wires' M5 RC, so this estimate cannot
  judge the offsets.
- Top, detailed route: started at 18:53; markers by round 11,162, 4,827,
  4,378, 2,567, 2,138, 1,995, 1,924, 1,910, 1,625, 1,275, 932, 783 and 776
  when it was stopped at 21:22, in its thirteenth round, under the load
  above. Release 1.0's top routed to 0 in 7 rounds. 744 of the last 776
  lay in one patch of the south band (``place-05`` found the cause). The
  layout record stops here; the clock offset stage, sign-off and ``make
  targets`` did not run on it.

route-12 (8d464de)
------------------

Modelled each input budget as sign-off's BUFx4 through a port load, with
the load taken from the slews that the timer's ``slew_max`` property gave
after each ``set_load``. The property was not updated by the new load, so
the fit was wrong: the slice's global route then read 446.2 ps at
``smp_data[0]`` (116.6 fF, 207.9 ps of driver delay) in ``report_checks``,
against 280 wanted and the cells' 320 ps, and 486 pins over their limit.
Stopped at 19:35 after the slice's global route. cb3d414 drives the inputs
with BUFx4 alone again.

What it decided
---------------

- The views' limits work at the top: its repair now buffers the long slice
  nets at placement and global route.
- The slice cannot take its input budgets as transitions under sign-off's
  driver rule; a port load fitted on ``report_checks``' slews, with the
  slice's input buffers held at its pins, is the next step.
- The top-to-slice skew was not measured on a routed database of the new
  flow; at the tree the facing roots spread over 17.7 ps, and ``cts-05``
  found them over about 32 ps in the stage's saved database.
