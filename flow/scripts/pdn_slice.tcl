source [file join [file dirname [info script]] open.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the slice's supply pins, which the top meets from M6.
# M4 runs only in the core ring: horizontal M4 straps over the rows would
# block the rails' via stacks to M5 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# BANK GRID
# The core's M5 straps run over the banks and land on their M4 supply pins.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen
write_db $::env(STAGE_OUT)
