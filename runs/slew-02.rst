slew-02: Vt swap of the slice bus drivers on the routed top
===========================================================

``route-09`` left the top with 8 slew misses at SS in both modes (worst
``_13401_/Y``, 348.8 ps against the cells' 320 ps). Four attempts at
global route had not removed them (``route-05``, ``route-06``, ``cts-03``,
``slew-01`` with ``route-08``). This run moves the repair to the routed
database, where the extraction sees these nets as sign-off does.

Cause
-----

Read on ``route-09``'s routed top with sign-off's SPEF at SS (OpenROAD,
``report_check_types -max_slew`` and each driver's net): seven misses are
INVx2 or INVx3 RVT cells in the centre that drive a tap bus bit
(``u_tap.west_data``, ``east_data``) to the pins of two slices, one across
the other; the eighth is a BUFx2 LVT that drives ``cfg_addr[0]`` to slices
0 and 1. A buffer on such a net would have to sit over a slice, and
``slew-01`` showed that sizing the drivers at global route changes the
whole route and moved flat hold at FF by 3.4 ps. On the routed database, an
RVT or LVT cell's SLVT twin has the same outline, pins and blockages on
every routing and cut layer (only the Vt implant differs), so a swap moves
no wire and no cell.

Trial by hand (same database, sign-off's SPEF, OpenROAD): the 8 drivers
swapped to SLVT read 223.8 to 289.1 ps at SS, and hold through them at FF
stayed at 83.5 ps or more. The top's worst setup (+23.2 ps at SS) and hold
(+4.3 ps at FF) did not change.

Fix
---

A stage between detailed route and final, ``flow/scripts/slew_repair.tcl``
(commit 53096e4), in two sessions of one corner each:

- ``find`` (SS): extracts the routed database as ``final.tcl`` does, reads
  the SPEF back, reads every pin's slew in both of sign-off's modes, and
  swaps the driver of each net with a pin over 304 ps (95% of 320) to its
  SLVT twin, if it has one with the same footprint. A tie cell's net is
  skipped (it does not switch); a net driven by a slice's pin is listed as
  unrepaired.
- ``apply`` (FF): makes the same swaps on the routed database and takes
  back any that leaves less than 10 ps of hold on the cell's inputs or its
  net's loads in either mode.
- make then compares the DEF before and after net by net
  (``tests/eco_wires/compare_def.py``, with no net allowed to differ).

The stage on ``route-09``'s databases (make, 8 threads) gave the same
swaps as the release run ``route-10``, whose report reads (a first run here
had also swapped the tie cell, which the stage now skips)::

    319 pins over 304.0 ps at SS on 94 nets
    constant   _24400_                        net _12481_                         872.5 ps: a tie cell's net does not switch
    unrepaired u_slice0                       net cfg_rdata[8]                    311.7 ps: cge_slice has no SLVT twin of the same footprint
    swap _13401_                        INVx2_ASAP7_75t_R      -> INVx2_ASAP7_75t_SL     net u_tap.west_data[146]            394.4 ->  306.4 ps
    ...
    SS, scan ports at 0: 0 pins over their limit after
    SS, scan ports at 1: 0 pins over their limit after
    SS, functional: setup WNS 23.2 ps before, 23.2 ps after
    FF hold WNS 4.3 ps before, 4.3 ps after

92 drivers were swapped (46 INVx3, 29 INVx2, 2 INVx4, 10 BUFx2, 3 BUFx3,
one BUFx4 and one BUFx6f) and none taken back; the least hold through a
swapped cell at FF was 72.3 ps. The slice had no pin over 304 ps, so its
stage changed nothing.

.. list-table::
   :header-rows: 1

   * - Top, SS
     - ``route-09``
     - with the stage
   * - pins over their limit (sign-off's count, both modes)
     - 8, worst 348.8 ps
     - 0
   * - setup, functional
     - +23.2 ps
     - +23.2 ps
   * - hold at FF
     - +4.3 ps
     - +4.3 ps
   * - wires changed
     -
     - none

``signoff run signoff/cge_top.toml -j 6`` on that database passed every
electrical item and failed only because the pending row
``cge_top:electrical`` then had nothing under it; the row was removed.
While that run went on, make ran the stage again with the DEF comparison
added and wrote the same database (the same 92 swaps, the tie cell now
skipped), so the sign-off figures that count are those of ``route-10``,
the release run from an empty build, which repeated this stage exactly.

What it does not fix
--------------------

The counts above are of pins with a Liberty limit. The slices' own input
pins have none in the slice's views (``write_timing_model`` writes no
``max_transition``), so sign-off does not judge them. Counted at those pins
too, 41 nets from the centre still exceed 320 ps at SS after the swaps,
worst ``smp_epoch[2]`` of ``u_slice3`` (net ``east_epoch[2]``) at 485.4
ps, then ``east_data[31]`` at 447.9 ps. The same pin reads 439.3 ps at FF,
so the wire, not the driver, makes most of it: each net runs from the
centre across one slice to the next.

The view's setup and hold at those pins are scalars, so neither the top's
timing nor sign-off carries this slew into the slice. Read on this
database with sign-off's SPEF (OpenROAD, every input pin of the 41 nets),
the least setup slack at the slice pins is 274.8 ps at SS
(``u_slice0/cfg_addr[0]``) and the least hold slack 72.5 ps at FF
(``u_slice2/smp_data[150]``). Our flat timing (``make flat-timing``) reads
the slices' netlists and SPEF, so it does carry the slew to the registers
inside; it does not check the transition limit. This stays open. The fix is a transition limit on the view's
inputs, so that the top's repair at global route sees these nets, with
repeaters in the channels between the slices of a pair.

A weakness of the stage's report, found while reading ``slew-03``: the
list of drivers is keyed by the driving instance, so a slice that drives
several nets over the threshold is named with one of them only. The swaps
are not affected (a standard cell here has one output), but the report's
unrepaired lines and its count of nets left over 320 ps can miss nets
driven by a slice.
