# ---------------------------------------------------------------------------
# picture.tcl : layout picture of a saved DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Rails and straps would hide the cells, so only outlines, pins and the
# layers named in PICTURE_LAYERS (the bus layers of a routed design) are drawn.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {$layer ni $shown} {
        lappend options -display_option [list Layers/$layer false]
    }
}

save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
