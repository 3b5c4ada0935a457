# Maps the route-miss port mask and the new ID value onto spare cells of a
# routed database. Only terminals are disconnected and connected, and new nets
# are made; no cell is created, removed, moved or resized. Each spare is the
# nearest free one of its function to the cell whose input it takes over.
set block [ord::get_db_block]
set taken {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 10 "Patch: cell $name not found." }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 11 "Patch: [$inst getName]/$pin is not connected." }
  return $net
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 12 "Patch: [$inst getName] is [[$inst getMaster] getName], expected $pattern."
  }
}

# A spare is free while every input sits on its group's tie net.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_tie_low [[$iterm getNet] getName]]} { return 0 }
  }
  return 1
}

proc take_spare {function near} {
  lassign [$near getLocation] x y
  set best NULL
  set best_distance inf
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match ${function}_* [[$inst getMaster] getName]]} continue
    if {$name in $::taken || ![free_spare $inst]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { utl::error FLW 13 "Patch: no free $function spare left." }
  lappend ::taken [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  puts [format "Patch: %s takes %s, %.1f um from %s" [$best getName] $function \
    [ord::dbu_to_microns $best_distance] [$near getName]]
  return $best
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { utl::error FLW 14 "Patch: net $name exists already." }
  return [odb::dbNet_create $::block $name]
}

# PORT MASK
# Each stage_2 port bit reaches the descriptor entries through an inverter
# from its flop's QN. An OR2 of that QN with the route-valid flop's QN now
# feeds the inverter, so an entry takes port 0 whenever route valid is 0.
set queue u_back_end.u_descriptor_queue
set valid_n [pin_net [find_inst "$queue.stage_2\\\[12\\\]\$_DFFE_PP_"] QN]
for {set bit 13} {$bit <= 17} {incr bit} {
  set port_n [pin_net [find_inst "$queue.stage_2\\\[$bit\\\]\$_DFFE_PP_"] QN]
  set entries [$block findNet "$queue.stage_2\\\[$bit\\\]"]
  if {$entries eq "NULL"} { utl::error FLW 15 "Patch: net $queue.stage_2\[$bit\] not found." }
  set inverter [[lindex [lmap iterm [$entries getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
  expect_master $inverter INV*
  if {[pin_net $inverter A] ne $port_n} { utl::error FLW 16 "Patch: [$inverter getName] is not fed from stage_2\[$bit\]." }
  set mask [take_spare OR2x2 $inverter]
  wire $mask A $port_n
  wire $mask B $valid_n
  set masked_n [new_net fix_port_mask_n_$bit]
  wire $mask Y $masked_n
  wire $inverter A $masked_n
}

# ID VALUE
# ID moves from 0x46444D31 to 0x46444D32, so a register read of address 0
# that loads access_rdata clears bit 0 and sets bit 1. The read is decoded
# from the address flops' QN and from existing gates of the read mux:
# _39286_ is NAND(~address[3], address[13:4] and [2] all zero) and _39808_
# is table_request AND table_done, which loads the table's data instead.
set file u_register_file
set bridge u_axi_core_bridge
set rdata_0 [find_inst "$file.access_rdata\\\[0\\\]\$_DFFE_PP_"]
set rdata_1 [find_inst "$file.access_rdata\\\[1\\\]\$_DFFE_PP_"]
set address_0_n [pin_net [find_inst "$bridge.access_address\\\[0\\\]\$_DFFE_PP_"] QN]
set address_1_n [pin_net [find_inst "$bridge.access_address\\\[1\\\]\$_DFFE_PP_"] QN]
set start_n [pin_net [find_inst "$bridge.access_start\$_SDFF_PN0_"] QN]
set upper_decode [find_inst _39286_]
expect_master $upper_decode NAND2*
set upper_not_zero [pin_net $upper_decode Y]
set table_load [find_inst _39808_]
expect_master $table_load NOR2*
set table_loading [pin_net $table_load Y]

set low_bits [take_spare NAND2x1 $rdata_0]
wire $low_bits A $address_0_n
wire $low_bits B $address_1_n
set low_not_zero [new_net fix_id_low_bits]
wire $low_bits Y $low_not_zero

set address_zero [take_spare NOR2x1 $rdata_0]
wire $address_zero A $low_not_zero
wire $address_zero B $upper_not_zero
set id_selected [new_net fix_id_selected]
wire $address_zero Y $id_selected

set register_load [take_spare NOR2x1 $rdata_0]
wire $register_load A $start_n
wire $register_load B $table_loading
set register_loading [new_net fix_id_register_load]
wire $register_load Y $register_loading

set id_read [take_spare NAND2x1 $rdata_0]
wire $id_read A $id_selected
wire $id_read B $register_loading
set id_read_n [new_net fix_id_read_n]
wire $id_read Y $id_read_n

set clear_0 [take_spare AND2x2 $rdata_0]
wire $clear_0 A [pin_net $rdata_0 D]
wire $clear_0 B $id_read_n
set rdata_0_next [new_net fix_id_rdata_0]
wire $clear_0 Y $rdata_0_next
wire $rdata_0 D $rdata_0_next

set id_read_inverter [take_spare INVx2 $rdata_1]
wire $id_read_inverter A $id_read_n
set id_read_high [new_net fix_id_read]
wire $id_read_inverter Y $id_read_high

set set_1 [take_spare OR2x2 $rdata_1]
wire $set_1 A [pin_net $rdata_1 D]
wire $set_1 B $id_read_high
set rdata_1_next [new_net fix_id_rdata_1]
wire $set_1 Y $rdata_1_next
wire $rdata_1 D $rdata_1_next

puts "Patch: [llength $taken] spares taken ([join $taken {, }])"
