# ==========================================================================
# layout_picture.tcl : small PNG of a placed or routed layout
# ==========================================================================

# Run in OpenROAD with QT_QPA_PLATFORM=offscreen, and LAYOUT_DEF,
# LAYOUT_PNG and PLATFORM_DIR in the environment

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set resolution 0.15
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $::env(LAYOUT_PNG)
