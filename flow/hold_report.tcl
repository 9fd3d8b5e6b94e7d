# ==========================================================================
# hold_report.tcl : hold at the fast corner, in a session of its own
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage fast $::env(STAGE_IN)
set out $::env(PNR_DIR)

estimate_parasitics -placement
report_worst_slack -min -digits 1 > [file join $out hold_fast.rpt]
report_tns -min -digits 1 >> [file join $out hold_fast.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [file join $out hold_fast.rpt]
