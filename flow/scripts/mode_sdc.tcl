# Sign-off reads the SDC after the parasitics, and the register that the port
# budgets count from depends on them. The rule therefore passes an empty
# SDC_FILE to open.tcl and names the real one in MODE_SDC.
source [file join [file dirname [info script]] open.tcl]

read_spef $::env(SPEF_FILE)
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
