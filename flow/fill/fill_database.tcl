read_db $::env(FILL_ODB)
source [file join [file dirname [info script]] fill_net.tcl]
write_db $::env(FILL_OUT)
