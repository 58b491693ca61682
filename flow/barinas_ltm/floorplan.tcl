# Barinas-LTM floorplan

# Fixed outline. Round nothing here, because the SRAMs flush with the north edge need a
# core of a multiple of eight rows to sit on the 48 nm grid of their pins.
set row_height 0.27
set site_width 0.054
set m $core_margin
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 8 != 0} {
  fail [format "core height %.3f um is not a multiple of eight rows" $core_height]
}

# Report the synthesized cells and SRAMs against the core
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core before repair" \
  $cell_area $sram_area $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM columns from west to east, in pairs that face their pins across a shared channel.
# A pair is a red SRAM flush north, mirrored so that its pins face east, and a black SRAM
# flush south whose pins face west. Every SRAM has a column of its own, so that the channel
# in front of its pins is free over the core's whole height.
set pairs {
  {u_mem_red_rhs u_mem_black_rhs}
  {u_mem_red_rcp u_mem_black_rcp}
  middle
  {u_mem_red_sol u_mem_black_sol}
  {u_mem_red_wgt u_mem_black_wgt}
  {u_mem_base_even u_mem_base_odd}
}
set srams {}
foreach inst [sram_instances] {
  regexp {(u_mem_[a-z_]+)[./]u_macro$} [$inst getName] -> wrapper
  dict set srams $wrapper $inst
}
set sram_width [ord::dbu_to_microns [[[lindex [sram_instances] 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex [sram_instances] 0] getMaster] getHeight]]
set pair_count [expr {[llength $pairs] - 1}]
set free_width [expr {$core_width - $pair_count * (2 * $sram_width + $sram_channel) - ($pair_count - 2) * $sram_back_gap}]
if {$free_width < 40.0} {
  fail [format "core width %.1f um leaves only %.1f um outside the SRAM columns" $core_width $free_width]
}
set zone_width {}
dict for {zone share} $zone_share {
  dict set zone_width $zone [expr {$site_width * floor($share * $free_width / $site_width)}]
}

# place SRAMs
set x [expr {$m + [dict get $zone_width setup]}]
set zone_edges [dict create setup [list $m $x]]
set north_y [expr {$m + $core_height - $sram_height}]
set previous middle
foreach pair $pairs {
  if {$pair eq "middle"} {
    set middle_start $x
    set x [expr {$x + [dict get $zone_width middle]}]
    dict set zone_edges middle [list $middle_start $x]
    set previous middle
    continue
  }
  if {$previous ne "middle"} {
    set x [expr {$x + $sram_back_gap}]
  }
  lassign $pair north south
  foreach wrapper $pair {
    if {![dict exists $srams $wrapper]} {
      fail "no $sram_master instance under $wrapper"
    }
  }
  place_macro -macro_name [[dict get $srams $north] getName] -location [list $x $north_y] -orientation MY
  set x [expr {$x + $sram_width + $sram_channel}]
  place_macro -macro_name [[dict get $srams $south] getName] -location [list $x $m] -orientation R0
  set x [expr {$x + $sram_width}]
  set previous pair
}
dict set zone_edges curve [list $x [expr {$m + $core_width}]]
foreach inst [sram_instances] {
  $inst setPlacementStatus FIRM
}

# Keep rows, and so cells and taps, a halo away from every SRAM.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins: clock, reset and scan on the west edge, streams over their zones on the north and south.
set band [expr {$core_height / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set y [expr {$m + ($i + 0.5) * $band}]
  set_io_pin_constraint -pin_names [list "scan_in\[$i\]" "scan_out\[$i\]"] \
    -region left:[expr {$y - 1.2}]-[expr {$y + 1.2}] -group -order
}
set y [expr {$m + $core_height / 2}]
set_io_pin_constraint -pin_names {scan_en clk rst_n} -region left:[expr {$y - 1.2}]-[expr {$y + 1.2}] -group -order

proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]
}

lassign [dict get $zone_edges setup] setup_lower setup_upper
lassign [dict get $zone_edges curve] curve_lower curve_upper
set_io_pin_constraint -pin_names [port_names s_grid_t*] -region top:$setup_lower-$setup_upper -group -order
set_io_pin_constraint -pin_names [port_names s_pix_t*] -region top:$curve_lower-$curve_upper -group -order
set_io_pin_constraint -pin_names [port_names {m_gain_t* solve_done}] -region bottom:$curve_lower-$curve_upper -group -order
place_pins -hor_layers M4 -ver_layers M5
