# SLICE PIN BUDGETS
# One figure for each pin group of cge_slice, used by both levels:
#   - cge_slice.sdc constrains the slice with it: an output group takes
#     it as its load (fF); an input group (ps) takes sign-off's BUFx4
#     driver through the port load that gives that transition (below);
#   - abstract.tcl writes it into the slice's Liberty views, as max_transition
#     on the input pins and max_capacitance on the output pins, so that the
#     top's repair and sign-off hold the top's nets to it;
#   - slew_repair.tcl and tests/budgets/context.tcl read it at the top.
#
# The figures come from the top's extracted context at SS (cge_top of
# release 1.0 at 3cf82e5, rebuilt from an empty build, final database and
# SPEF, tests/budgets/context.tcl; doc/integration.rst gives the table):
#   - an input group takes its worst transition there and a quarter more,
#     rounded up to 10 ps, but at most 280 ps, which leaves the slice 40 ps
#     under the cells' 320 ps for its own wire from the pin to its port
#     buffer. The groups with long top wires, unrepeated because the views
#     carried no limit (smp_*, cfg_*, scan_in: up to 485.4 ps at
#     u_slice3/smp_epoch[2]), take the 280 ps, which the top meets with
#     repeaters in the channels beside the pins;
#   - an output group takes its worst load there and a quarter more, rounded
#     up to 5 fF and at least 10 fF, but at most 30 fF: above that (41.2 fF
#     on cfg_rdata[8] and scan_out[2] of slice 0, 95 um of wire over slice 1)
#     the top's repair puts a repeater near the pin, and the slice's repair
#     sizes its port buffers for the budget load.
# The clock pin's 30 ps is the top's pin buffer beside it (19.7 ps).
set slice_budgets {
  core_clk   {input   30}
  core_rst_n {input  150}
  smp_valid  {input  280}
  smp_data   {input  280}
  smp_time   {input  280}
  smp_epoch  {input  280}
  cfg_valid  {input  280}
  cfg_write  {input  280}
  cfg_addr   {input  280}
  cfg_wdata  {input  280}
  scan_en    {input   80}
  scan_mode  {input  220}
  scan_in    {input  280}
  grd_valid  {output  30}
  grd_source {output  25}
  grd_group  {output  10}
  grd_value  {output  10}
  cfg_rvalid {output  10}
  cfg_rdata  {output  30}
  scan_out   {output  30}
}

# SIGN-OFF'S DRIVER ON THE INPUTS, AND THE BUDGET AS ITS LOAD
# Sign-off's sdc check wants every slice input driven by the specification's
# BUFx4_ASAP7_75t_R (signoff/cge_slice.toml), and in the timer a driving
# cell overrides set_input_transition (0f1d0ec failed the check on 236
# inputs). So an input budget is given to the slice as a load on the port,
# the top's wire, through which that driver's transition at SS is the
# budget. The load is read off the cell's own rise_transition table at SS
# (asap7sc7p5t_INVBUF_RVT_SS, BUFx4_ASAP7_75t_R, pin Y, input slew 5 ps;
# rise is the slower edge): linear between the table's points.
# The timer scales the driver's slew by the SDC's late derate of 1.05 as
# well, so the table is read at the budget over 1.05: on the rebuilt slice
# (cb3d414, final database and SPEF, SS) smp_data[0] read 304.0 ps for 79.0
# fF in all, where the table gives 290, and 224.0 ps for 57.8 fF. The
# slice's own load on the port (2.3 to 2.8 fF) and its wire to its port
# buffer come on top, so the slice sees a little more than its budget
# (about 290 ps for 280). 8d464de took a straight line through slews read
# after set_load in one session, which the timer had not updated (110 fF
# for 280 ps, and 446 ps at a port); each reading above is a session of its
# own.
set slice_input_driver BUFx4_ASAP7_75t_R
set slice_driver_loads  {2.88  5.76  11.52 23.04 46.08  92.16  184.32}
set slice_driver_slews  {21.12 30.88 50.49 90.61 172.28 337.10 667.59}
set slice_slew_derate 1.05
proc slice_input_load {budget} {
  global slice_driver_loads slice_driver_slews slice_slew_derate
  set transition [expr {$budget / $slice_slew_derate}]
  if {$transition <= [lindex $slice_driver_slews 0]} {
    return 0.0
  }
  foreach c0 [lrange $slice_driver_loads 0 end-1] c1 [lrange $slice_driver_loads 1 end] \
      s0 [lrange $slice_driver_slews 0 end-1] s1 [lrange $slice_driver_slews 1 end] {
    if {$transition <= $s1} {
      return [expr {$c0 + ($transition - $s0) * ($c1 - $c0) / ($s1 - $s0)}]
    }
  }
  error "slice_input_load: $transition ps is beyond the driver's table"
}

# The budget of one pin, by the name of its group ("smp_data[3]" is in
# smp_data); an empty list for a pin of no group.
proc slice_pin_budget {pin_name} {
  global slice_budgets
  regsub {\[[0-9]+\]$} $pin_name {} group
  if {[dict exists $slice_budgets $group]} {
    return [dict get $slice_budgets $group]
  }
  return {}
}
