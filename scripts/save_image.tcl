# ============================================================================
# save_image.tcl : layout picture of one stage from its DEF
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {1024x64 1024x32 512x32 256x32 64x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

# The view must be fitted once before anything can be drawn offscreen
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Placement pictures leave the supply straps out, so the cells show
if {![string match *grid* $::env(DEF)]} {
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Cells in the highlight colour over the others, wires left out
if {[info exists ::env(HIGHLIGHT)]} {
  gui::set_display_controls "Nets/*" visible false
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
  gui::clear_selections
}

# Nets in the second highlight colour, over cells without the fill
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $::env(HIGHLIGHT_NETS) {
    select -type Net -name $name -highlight 1
  }
  gui::clear_selections
}

# The pin markers stand outside the die, so a margin of 2% is kept round it
set die [[ord::get_db_block] getDieArea]
set margin [expr {0.02 * [ord::dbu_to_microns [$die dx]]}]
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
               [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
# AREA, in um, draws a part of the die instead
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
set width 3200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -area $area -width $width [file normalize $::env(IMAGE)]
