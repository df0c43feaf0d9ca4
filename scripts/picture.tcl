set level $::env(PICTURE_LEVEL)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
source flow/$level/setup.tcl
foreach lef $lefs {
    read_lef $lef
}
read_def $build/$stage.def
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "runs/$level.$stage.png"}]
# Placed cells as outlines, since the grid and the cells' own metal would
# hide them; routed levels with their signal wires, without the grid.
if {$stage eq "placed"} {
    set hidden {Nets/Power Nets/Ground Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5}
} else {
    set hidden {Nets/Power Nets/Ground Layers/Metal1 Layers/TopMetal1 Layers/TopMetal2}
}
# The viewer leaves out cells drawn at more than about 3 um a pixel.
set die [[ord::get_db_block] getDieArea]
set width [expr {max(640, round([$die dx] / [[ord::get_db_tech] getDbUnitsPerMicron] / 3.0))}]
save_image -width $width {*}[concat {*}[lmap control $hidden {list -display_option [list $control false]}]] $out
