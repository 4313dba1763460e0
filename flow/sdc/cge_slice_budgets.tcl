# SLICE PIN BUDGETS
# One figure for each pin group of cge_slice, used by both levels:
#   - cge_slice.sdc constrains the slice's outputs with it, as the load
#     (fF); its inputs keep sign-off's BUFx4 driver (below), so an input
#     budget (ps) binds the top only;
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

# SIGN-OFF'S DRIVER ON THE INPUTS
# Sign-off's sdc check wants every slice input driven by the specification's
# BUFx4_ASAP7_75t_R (signoff/cge_slice.toml), and in the timer a driving
# cell overrides set_input_transition, so the slice's SDC cannot take an
# input budget as a transition (0f1d0ec failed the check on 236 inputs).
# The budget as that cell through a port load (8d464de) gave 446 ps at a
# port of slice 0's placement estimate for 280 wanted, over the cells' 320
# ps, since its load was taken from a wrong reading; it was stopped before
# layout (route-12). Until a load that gives the budget is set and run, the
# inputs keep the BUFx4 alone, as in release 1.0, and the input budgets hold
# the top only, through the views.
set slice_input_driver BUFx4_ASAP7_75t_R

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
