source flow/top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $part_lef] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Placement density over the partitions and the strip, without wires. Cells
# this small vanish at the scale of the die, so the heat map shows where
# they are. The whole die is named as the area because the offscreen view
# draws nothing without one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE)
