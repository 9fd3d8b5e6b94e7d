# ==========================================================================
# place.tcl : timing-driven global placement of viq
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage slow $::env(STAGE_IN)

global_placement -timing_driven -density $place_density
connect_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_place
