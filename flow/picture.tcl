# ============================================================================
# picture.tcl : layout picture of the design
# ============================================================================

source flow/common.tcl

read_physical_views
read_def $env(PICTURE_DEF)

# macros and the density of the placed cells in 20 um bins, without the
# grid's metal
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20

set options {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}

# about 800 pixels across the long edge
set width [um [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 800.0}] {*}$options $env(PICTURE_PNG)
