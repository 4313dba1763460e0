# Every layer below M2 must stay as in A0, so each new V1 via must have its
# M1 enclosure inside its pin. eco_route.tcl's detailed route is run with
# vias in pins from M1 to M1.
rename detailed_route detailed_route_anywhere
proc detailed_route {args} {
  detailed_route_anywhere -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 {*}$args
}

source [file join [file dirname [info script]] .. flow scripts eco_route.tcl]
