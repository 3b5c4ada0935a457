# DESIGN
# Liberty of one corner and the constraints are read, so that global routing
# finds the clock nets and keeps them on the clock layers as the route stage
# does.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(PICTURE_ODB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Capacity of all routing layers in the centre GCell, zero when the database
# holds no congestion map.
proc centre_capacity {block tech} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { return 0 }
  set die [$block getDieArea]
  set x [$grid getXIdx [$die xCenter]]
  set y [$grid getYIdx [$die yCenter]]
  set capacity 0
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
    }
  }
  return $capacity
}

# GLOBAL ROUTE
# The saved guides are used only together with the congestion map that their
# global route left in the database. Counted again from the guides alone, the
# nets that are already detail routed drop out and the map comes out nearly
# empty. Otherwise global routing runs again with the route stage's layer
# settings, and a congested result is kept because that is when the map is
# needed.
if {[centre_capacity $block $tech] > 0 && [grt::have_routes]} {
  puts "Pictures: congestion map and guides from the database"
} else {
  puts "Pictures: global routing again for the congestion map"
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
}
if {[centre_capacity $block $tech] == 0} {
  error "PICTURES FAILED: no routing congestion map in the database"
}

# PICTURES
# The long side of the block is drawn 1,400 pixels wide.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 1400.0}]

gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  save_image -area $area -resolution $resolution $::env(PICTURE_LAYOUT)

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -resolution $resolution $::env(PICTURE_CONGESTION)
} false

# CHECK
foreach picture [list $::env(PICTURE_LAYOUT) $::env(PICTURE_CONGESTION)] {
  if {![file readable $picture]} {
    error "PICTURES FAILED: $picture was not written"
  }
  set channel [open $picture rb]
  set header [read $channel 24]
  close $channel
  if {[string range $header 0 7] ne "\x89PNG\r\n\x1a\n"} {
    error "PICTURES FAILED: $picture is not a PNG file"
  }
  binary scan [string range $header 16 23] II width height
  puts "Pictures: $picture, $width x $height pixels"
}
