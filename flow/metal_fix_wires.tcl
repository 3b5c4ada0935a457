# The wire of a net as a list of decoder steps: {P layer type}, {J id layer
# type}, {R rule}, {p x y id}, {e x y ext id}, {t via layer id}, {v via layer
# id} and {r dx1 dy1 dx2 dy2}. The decoder's getRect has no Tcl form, so a
# patch's offsets are read from the raw wire data, in order.
set wire_decoder [odb::dbWireDecoder]
proc wire_steps {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set steps {}
  set rects {}
  set rect_index 0
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 { lappend steps [list P [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list J [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 - 3 { error "short or virtual wire on [[$wire getNet] getName]" }
      4 { lappend steps [list p {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend steps [list e {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend steps [list v [[$decoder getVia] getName] [[$decoder getLayer] getName] [$decoder getJunctionId]] }
      7 { lappend steps [list t [[$decoder getTechVia] getName] [[$decoder getLayer] getName] [$decoder getJunctionId]] }
      8 {
        if {![llength $rects]} {
          for {set i 0} {$i < [$wire length]} {incr i} {
            if {([$wire getOpcode $i] & 31) == 14} {
              lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$i + $offset}] }]
            }
          }
        }
        lappend steps [list r {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      11 { lappend steps [list R [[[$decoder getRule] getNonDefaultRule] getName]] }
      12 break
    }
  }
  return $steps
}

# Steps without their ids, each junction given as the point it starts from,
# so that equal wires give equal text however they were encoded.
proc wire_signature {steps} {
  set points [dict create]
  set signature {}
  foreach item $steps {
    switch [lindex $item 0] {
      p - e {
        set point [lrange $item 1 2]
        dict set points [lindex $item end] $point
        lappend signature [lrange $item 0 end-1]
      }
      t - v {
        dict set points [lindex $item end] $point
        lappend signature [lrange $item 0 end-1]
      }
      J { lappend signature [list J [dict get $points [lindex $item 1]] {*}[lrange $item 2 end]] }
      default { lappend signature $item }
    }
  }
  return $signature
}
