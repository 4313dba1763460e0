ir-01: the top's supply grid
============================

Sign-off's drop on ``route-03`` was 3.87% on VDD against the top's 2%. Its
voltage file showed that the register files were worst (3.1 to 3.9%), but
that standard cells reached 2.63% and the slices' supply pins 2.51% as well,
so both the mesh and the connection to the register files were short.

We took sign-off's own IR script and power figures from that run, rebuilt
the top's grid on the placed database (``placed.odb``) with each variant,
fed it at its M9 pins as sign-off does, and ran the same analysis. The
rebuilt original grid read 26.6 mV against sign-off's 27.1 mV on the routed
database, close enough to rank the variants.

.. list-table::
   :header-rows: 1

   * - Grid (VDD)
     - Worst
     - Cells
     - Slice pins
     - Register files
   * - M8 and M9 at 21.6 um (``route-03``)
     - 3.80%
     - 2.46%
     - 2.51%
     - 3.80%
   * - M8 and M9 at 10.8 um
     - 2.66%
     - 1.33%
     - 1.74%
     - 2.66%
   * - M8 and M9 at 7.2 um
     - 2.53%
     - 1.16%
     - 1.57%
     - 2.52%
   * - 10.8 um, M5 straps at 1.08 um over each register file
     - 1.73%
     - 0.89%
     - 1.73%
     - 1.41%
   * - the same with M6 straps at 2.7 um over them too
     - 1.73%
     - not read
     - not read
     - not read

A 5.4 um pitch is below pdngen's minimum for 1.6 um straps (PDN-0175).
``pdn_top.tcl`` now has the M8 and M9 mesh at 10.8 um and M5 straps every
1.08 um over each register file, joined to the M6 straps. VSS was not run
in this comparison, and the hold buffers and other cells added after
placement are not in it, since their power is taken by name from the
routed run. The next routed run gives sign-off's figure.
