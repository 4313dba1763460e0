source [file join [file dirname [info script]] open.tcl]

# TAPS AND END CAPS
# Rows were cut around the macros at the floorplan, so no halo is added here.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0
connect_supplies

write_db $::env(STAGE_OUT)
