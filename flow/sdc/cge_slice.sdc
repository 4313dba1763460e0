# MODE

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "cge_slice.sdc has no constraints for mode $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# CORE_CLK

set core_period [expr {$shift ? 10000 : 888.8}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN CONTROL

# Sign-off holds scan_en and scan_mode at SCAN_HOLD (0 in func, 1 in shift).
# The flow leaves both free, so that the shift paths get hold repair as well.
if {[info exists ::env(SCAN_HOLD)]} {
    set_case_analysis $::env(SCAN_HOLD) [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS

# Each pin group has one budget that both levels use
# (cge_slice_budgets.tcl): the slice takes that load on its outputs, and
# on each input sign-off's BUFx4 through the port load that gives that
# transition at SS; its views carry every figure as a limit for the top.
# core_clk takes no port load: the slice's own clock input is 12.3 fF, on
# which the driver alone gives about 56 ps at SS, over the pin's 30 ps budget.
# Views for the top are written with SLICE_VIEWS set and no driving cell,
# because write_timing_model adds the driver's delay to every arc.
source [file join [file dirname [info script]] cge_slice_budgets.tcl]
dict for {group budget} $slice_budgets {
    lassign $budget direction figure
    set ports {}
    foreach port [get_ports -quiet "${group}*"] {
        if {[regsub {\[[0-9]+\]$} [get_full_name $port] {}] eq $group} {
            lappend ports $port
        }
    }
    if {[llength $ports] == 0} {
        error "cge_slice.sdc: budget group $group matches no port"
    }
    if {$direction eq "input"} {
        if {![info exists ::env(SLICE_VIEWS)]} {
            set_driving_cell -lib_cell $slice_input_driver -pin Y $ports
            if {$group ne "core_clk"} {
                set_load [format %.1f [slice_input_load $figure]] $ports
            }
        }
    } else {
        set_load $figure $ports
    }
}

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The record banks have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS

# Every signal between the levels is registered on both sides, so a port
# budget is the top's share of one cycle. At SS the top's side is its
# register's clock to output (about 80 ps, derated) or setup (about 30 ps),
# and up to 110 um of M6 and M7 wire from the centre to slice 0 or 3, which
# three BUFx4 repeaters in the channels cover in about 170 ps. A budget of
# 500 ps leaves the top about 250 ps for its placement and the clock skew
# between the levels. The slice keeps 888.8 - 500 - 25 = 363.8 ps for its
# port buffer, wire and register, which is ample for a register within a few
# microns of the pin. On an input, the driver's delay into its budget load
# (133.3 ps at smp_data[0], SS, for 280 ps) comes out of those 363.8 ps
# too, which counts part of the top's wire twice: pessimistic by that much.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set port_budget [expr {$shift ? 3000 : 500}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_reference -max $port_budget $inputs
set_input_delay {*}$core_reference -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core_reference -max $port_budget $outputs
set_output_delay {*}$core_reference -min 0 $outputs
