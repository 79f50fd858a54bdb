set finish_source $::env(OUT)/5_eco_hold.odb
set finish_stage eco_finish
source flow/lib/finish.tcl
