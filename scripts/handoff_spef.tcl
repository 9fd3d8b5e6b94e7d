# ==========================================================================
# handoff_spef.tcl : extracted parasitics of the routed viq
# ==========================================================================

# Reads HANDOFF_DB and writes HANDOFF_OUT. Used only where the flow's
# timing stage has not written the SPEF of the final layout.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

read_db $::env(HANDOFF_DB)
source $platform_dir/setRC.tcl

file mkdir [file dirname $::env(HANDOFF_OUT)]
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(HANDOFF_OUT)
