# Floorplan check, bad input

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Turn one SRAM upside down, so that it is in R180 and off the north edge.
foreach inst [$block getInsts] {
  if {[string match *u_mem_red_sol* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

# Move the clock pin to the north edge.
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] \
  [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.192} -force_to_die_boundary

# Cut one flop out of its scan chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Leave one input of a spare gate floating. odb refuses to disconnect a dont_touch cell.
foreach inst [$block getInsts] {
  if {[string match spare_*_nand0 [$inst getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    puts "floorplan_bad: [$inst getName]/A floating"
    break
  }
}

# Route one signal net on M8, above the signal layers.
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    set core [$block getCoreArea]
    $encoder addPoint [expr {[$core xMin] + 10000}] [expr {[$core yMin] + 10000}]
    $encoder addPoint [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 10000}]
    $encoder end
    puts "floorplan_bad: [$net getName] routed on M8"
    break
  }
}

write_db $::env(BAD_DB)
