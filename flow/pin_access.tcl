# In run route2 these masters drew 18 to 53 M2 router markers per 100
# instances, against 4 or fewer for most cells: their pins crowd M1, so they
# get two free sites on each side instead of one.
set crowded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(OA33x2|AO221x1|AO222x2|OA222x2|AOI22x1)_ASAP7} [$master getName]]} {
      lappend crowded [$master getName]
    }
  }
}
set_placement_padding -masters $crowded -left 2 -right 2
puts "Pin access: [llength $crowded] masters padded by two sites"
