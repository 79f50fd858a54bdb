set finish_source $::env(OUT)/5_eco.odb
set finish_stage eco_finish
source flow/lib/finish.tcl
