budget-01: the slice pins in the top's context, and the budgets taken from it
============================================================================

Release 1.0 signed the slice off with a BUFx4 driving every input and 4 fF
on every output, and its views carried no limit on the slice's pins, so the
top's repair and sign-off never judged them. This run measures what the top
gives the slice's pins, and sets one budget per pin group from it
(``flow/sdc/cge_slice_budgets.tcl``).

Run
---

The build of this machine had gone, so release 1.0 was rebuilt first: a
clone of 3cf82e5 with an empty build folder, ``make -j2 top abstract-slice
NUM_CORES=8`` (15:10 to about 17:20, beside the trials of this session). It
repeated ``route-10``: slice setup +30.5 ps at SS and hold +1.0 ps at FF,
top setup +23.2 ps at SS (the flow's own final report, func mode), 92 SLVT
swaps in the slew repair stage. ``tests/budgets/context.tcl`` (``make
slice-context``) then read the top's final database with its final SPEF,
one corner a session, with no case analysis, and gave for each group the
worst transition at an input pin and the worst load (pins and wire of the
net) on an output pin, over the four slices (1,236 pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Worst at SS
     - Worst at FF
     - Pin (SS)
     - Budget
   * - ``core_clk``
     - 19.7 ps
     - 11.9 ps
     - ``u_slice2/core_clk``
     - 30 ps
   * - ``core_rst_n``
     - 119.3 ps
     - 83.1 ps
     - ``u_slice0/core_rst_n``
     - 150 ps
   * - ``smp_valid``
     - 223.7 ps
     - 157.2 ps
     - ``u_slice0/smp_valid[3]``
     - 280 ps
   * - ``smp_data``
     - 447.9 ps (86 pins over 280)
     - 392.6 ps
     - ``u_slice3/smp_data[31]``
     - 280 ps
   * - ``smp_time``
     - 378.8 ps (11 over)
     - 332.5 ps
     - ``u_slice3/smp_time[19]``
     - 280 ps
   * - ``smp_epoch``
     - 485.4 ps (4 over)
     - 439.3 ps
     - ``u_slice3/smp_epoch[2]``
     - 280 ps
   * - ``cfg_valid``
     - 262.3 ps
     - 185.5 ps
     - ``u_slice0/cfg_valid``
     - 280 ps
   * - ``cfg_write``
     - 322.7 ps (1 over)
     - 285.8 ps
     - ``u_slice0/cfg_write``
     - 280 ps
   * - ``cfg_addr``
     - 388.6 ps (8 over)
     - 329.4 ps
     - ``u_slice3/cfg_addr[3]``
     - 280 ps
   * - ``cfg_wdata``
     - 364.6 ps (6 over)
     - 309.7 ps
     - ``u_slice0/cfg_wdata[5]``
     - 280 ps
   * - ``scan_en``
     - 59.5 ps
     - 53.2 ps
     - ``u_slice0/scan_en``
     - 80 ps
   * - ``scan_mode``
     - 169.3 ps
     - 156.3 ps
     - ``u_slice0/scan_mode``
     - 220 ps
   * - ``scan_in``
     - 327.7 ps (1 over)
     - 219.8 ps
     - ``u_slice1/scan_in[2]``
     - 280 ps
   * - ``grd_valid``
     - 26.4 fF
     - 26.4 fF
     - ``u_slice0/grd_valid``
     - 30 fF
   * - ``grd_source``
     - 18.4 fF
     - 18.5 fF
     - ``u_slice3/grd_source[1]``
     - 25 fF
   * - ``grd_group``
     - 5.0 fF
     - 5.2 fF
     - ``u_slice0/grd_group[0]``
     - 10 fF
   * - ``grd_value``
     - 4.5 fF
     - 4.7 fF
     - ``u_slice0/grd_value[7]``
     - 10 fF
   * - ``cfg_rvalid``
     - 4.6 fF
     - 4.7 fF
     - ``u_slice3/cfg_rvalid``
     - 10 fF
   * - ``cfg_rdata``
     - 41.0 fF (3 over 30)
     - 41.1 fF
     - ``u_slice0/cfg_rdata[8]``
     - 30 fF
   * - ``scan_out``
     - 41.2 fF (1 over)
     - 41.3 fF
     - ``u_slice0/scan_out[2]``
     - 30 fF

The load at FF differs from SS only by the pins' capacitance in the FF
libraries.

How the budgets follow
----------------------

- An input group takes its worst transition at SS and a quarter more,
  rounded up to 10 ps, but at most 280 ps. The cap leaves the slice 40 ps
  under the cells' 320 ps for its own few microns of wire from the pin to
  its port buffer. The groups above the cap are the long top wires from
  the centre over slice 1 or 2 to slices 0 and 3, which nothing repeated
  because the views set no limit; the top can repeat them in the channels
  beside the slices' pins.
- An output group takes its worst load and a quarter more, rounded up to
  5 fF, at least 10 fF and at most 30 fF. Above the cap are slice 0's nets
  that run 95 um over slice 1 to the centre, which the top can repeat at
  the pin; the slice's repair sizes its port buffers for the budget load.

The slice is then constrained with each figure (``set_input_transition``,
``set_load``), and its views carry it as ``max_transition`` on each input
pin and bus and ``max_capacitance`` on each output, which the top's repair,
its slew repair stage and sign-off's electrical check read. The figures of
release 1.1 against these budgets are in ``route-11``.
