# ==========================================================================
# timing_report.tcl : extracted setup, hold and clock figures, one corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Each corner is timed in a session of its own, because with several
# corners loaded some figures mix them.
set corner $::env(TIMING_CORNER)
if {![info exists corner_tag($corner)]} {
    error "unknown corner $corner, expected one of [array names corner_tag]"
}
set reports [file join $::env(PNR_DIR) reports]
file mkdir $reports

read_views $corner
read_def $::env(STAGE_IN)
source $platform_dir/setRC.tcl

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

set spef [file join $reports $design.$corner.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef

# Constraints after the parasitics, so that the port delays are taken
# from the mean clock arrival on extracted wires
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set file [file join $reports timing_$corner.rpt]
set report [open $file w]
puts $report "Timing of $design at the $corner corner, extracted parasitics"
puts $report ""
close $report

report_worst_slack -max -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

report_clock_pins $corner [file join $reports clock_$corner.rpt]
