# Parasitic estimates against extraction

# Needs the flow's environment, with FLOW_BUILD holding the routed stage and its SPEF.

set flow_lib [file join [file dirname [file dirname [file normalize [info script]]]] flow lib]
source $flow_lib/common.tcl

set stage 5_2_route
if {[info exists ::env(PARASITIC_STAGE)]} {
  set stage $::env(PARASITIC_STAGE)
}
if {[info exists ::env(PARASITIC_THREADS)]} {
  set_thread_count $::env(PARASITIC_THREADS)
}
set long_net_count 500
set path_count 300
set out_dir $build/reports/parasitics
set extracted_spef $build/$stage.spef

# check the inputs
foreach file [list $build/$stage.odb $extracted_spef] {
  if {![file exists $file]} {
    fail "parasitic compare: $file is missing"
  }
}
file mkdir $out_dir

step "loading $stage"
set ::clock_tree_built 1
load_stage $stage
set_case_analysis 0 [get_ports $scan_enable_port]
set block [ord::get_db_block]
set scene [sta::find_scene slow]

# Names lose their escapes, so that SPEF, database and timing names compare equal.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} {
    return 0.0
  }
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc median {values} {
  return [percentile $values 0.5]
}

# Sum the ground and coupling capacitance (fF) and the resistance (ohm) of the wanted nets.
proc spef_totals {file wanted} {
  set stream [open $file]
  fconfigure $stream -buffersize 1048576
  set c_scale 1.0
  set r_scale 1.0
  set names {}
  set totals {}
  set net ""
  set section ""
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      switch -- [lindex $fields 0] {
        *C_UNIT {
          set c_scale [expr {[lindex $fields 1] * [dict get {PF 1000.0 FF 1.0} [lindex $fields 2]]}]
        }
        *R_UNIT {
          set r_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $fields 2]]}]
        }
        *D_NET {
          set name [lindex $fields 1]
          if {[dict exists $names $name]} {
            set name [dict get $names $name]
          }
          set name [plain $name]
          set net [expr {[dict exists $wanted $name] ? $name : ""}]
          set capacitance 0.0
          set resistance 0.0
          set resistors 0
          set section ""
        }
        *CAP - *RES - *CONN {
          set section [lindex $fields 0]
        }
        *END {
          if {$net ne ""} {
            dict set totals $net [list [expr {$capacitance * $c_scale}] [expr {$resistance * $r_scale}] $resistors]
          }
          set net ""
        }
        default {
          if {$section eq "" && [llength $fields] == 2 && [string is integer -strict [string range [lindex $fields 0] 1 end]]} {
            dict set names [lindex $fields 0] [lindex $fields 1]
          }
        }
      }
      continue
    }
    if {$net eq ""} {
      continue
    }
    set fields [split [string trim $line]]
    if {$section eq "*CAP"} {
      set capacitance [expr {$capacitance + [lindex $fields end]}]
    } elseif {$section eq "*RES"} {
      set resistance [expr {$resistance + [lindex $fields 3]}]
      incr resistors
    }
  }
  close $stream
  return $totals
}

# Return the largest driver-to-load wire delay of a net in ps.
proc wire_delay {net} {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  set worst 0.0
  foreach driver $drivers {
    foreach load $loads {
      foreach edge [get_timing_edges -from $driver -to $load] {
        foreach property {delay_max_rise delay_max_fall} {
          set delay [get_property $edge $property]
          if {[string is double -strict $delay] && $delay > $worst} {
            set worst $delay
          }
        }
      }
    }
  }
  return $worst
}

# Record worst slack, latest arrival and capture clock arrival of the chosen endpoints and the wire delay of the
# chosen nets under the parasitics loaded now.
proc measure {source} {
  global endpoint_pins chosen_nets path_result net_delay summary scene
  step "timing with $source parasitics"
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  dict set summary $source [list $wns $tns]
  puts [format "  %-22s WNS %8.1f ps  TNS %10.1f ps" $source $wns $tns]

  foreach pin $endpoint_pins {
    set endpoint [plain [get_full_name $pin]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set capture 0.0
    set cell {}
    catch {set cell [get_cells -quiet -of_objects $pin]}
    if {[llength $cell]} {
      set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK [get_full_name $cell]/clk"]
      if {[llength $clock_pin]} {
        set capture [get_property [lindex $clock_pin 0] arrival_max_rise]
      }
    }
    dict set path_result $endpoint $source [list [get_property $pin slack_max] $arrival $capture]
  }

  set count 0
  dict for {name net} $chosen_nets {
    dict set net_delay $name $source [wire_delay $net]
    incr count
    if {$count % 1000 == 0} {
      puts "  $count nets"
    }
  }
}

# Parse the slow-corner file that estimate_parasitics -spef_file wrote.
proc estimate_spef {base} {
  set files [glob -nocomplain [file rootname $base]_slow.spef $base]
  if {![llength $files]} {
    fail "parasitic compare: estimate_parasitics wrote no $base"
  }
  return [lindex $files 0]
}

# Measure routed length per layer and count vias of every signal net
step "measuring routed lengths"
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed {}
set db_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set layers {}
  set vias 0
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  set total 0
  dict for {layer length} $layers {
    incr total $length
  }
  set name [plain [$net getName]]
  dict set routed $name [list [ord::dbu_to_microns $total] $layers $vias]
  dict set db_nets $name $net
}
puts "  [dict size $routed] routed signal nets"

# Return the timing net of a database net through one of its pins or ports.
proc timing_net {db_net} {
  foreach iterm [$db_net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      return [get_nets -quiet -of_objects $pin]
    }
  }
  foreach bterm [$db_net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port]} {
      return [get_nets -quiet -of_objects $port]
    }
  }
  return ""
}

step "reading $stage.spef for the slow corner"
read_spef -corner slow $extracted_spef

# choose the worst endpoints
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
            -sort_by_slack -scenes slow]
set ranked {}
foreach path $ends {
  lappend ranked [list [get_property $path slack] $path]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
set endpoint_pins {}
set endpoint_names {}
set chosen_nets {}
set net_class {}
foreach item $ranked {
  set path [lindex $item 1]
  set endpoint [get_property $path endpoint]
  lappend endpoint_pins $endpoint
  lappend endpoint_names [plain [get_full_name $endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set name [plain [get_full_name $net]]
    dict set chosen_nets $name $net
    dict set net_class $name path
  }
}
puts "  [llength $endpoint_pins] endpoints, [dict size $chosen_nets] nets on their worst paths"

# choose the longest routed nets
set by_length {}
dict for {name record} $routed {
  lappend by_length [list $name [lindex $record 0]]
}
set missing 0
foreach item [lrange [lsort -real -decreasing -index 1 $by_length] 0 [expr {$long_net_count - 1}]] {
  set name [lindex $item 0]
  if {[dict exists $net_class $name]} {
    dict set net_class $name both
    continue
  }
  set net [timing_net [dict get $db_nets $name]]
  if {![llength $net]} {
    incr missing
    continue
  }
  dict set chosen_nets $name $net
  dict set net_class $name long
}
puts "  [dict size $chosen_nets] nets in all; $missing long nets without a timing net"

# Global-route lengths per layer of the chosen nets, from the guides that the database keeps.
step "global-route lengths"
if {![grt::have_routes]} {
  fail "parasitic compare: $stage holds no global routes"
}
set length_file $out_dir/wire_length.txt
set names {}
dict for {name net} $chosen_nets {
  lappend names [get_full_name $net]
}
report_wire_length -net $names -global_route -detailed_route -verbose -file $length_file
set global_length {}
set stream [open $length_file]
gets $stream header
set layer_columns [lrange [split [string trim $header]] 5 end-1]
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line]]
  if {[lindex $fields 0] ne "grt:"} {
    continue
  }
  set layers {}
  foreach layer $layer_columns value [lrange $fields 5 end-1] {
    if {$value ne "" && $value > 0} {
      dict set layers [string map {_wl {}} $layer] $value
    }
  }
  dict set global_length [plain [lindex $fields 1]] [list [lindex $fields 2] $layers [lindex $fields 4]]
}
close $stream
puts "  [dict size $global_length] of [dict size $chosen_nets] nets with a global route"

set path_result {}
set net_delay {}
set summary {}
set rc {}
set wanted {}
dict for {name net} $chosen_nets {
  dict set wanted $name 1
}

measure extraction
step "parsing $stage.spef"
dict set rc extraction [spef_totals $extracted_spef $wanted]

step "estimating from placement"
estimate_parasitics -placement -spef_file $build/parasitic_placement.spef
measure placement
dict set rc placement [spef_totals [estimate_spef $build/parasitic_placement.spef] $wanted]

step "estimating from global routes"
estimate_parasitics -global_routing -spef_file $build/parasitic_global.spef
measure global_route
dict set rc global_route [spef_totals [estimate_spef $build/parasitic_global.spef] $wanted]

# Metal resistance per layer in the extraction rules, in kohm per um
proc rules_resistance {file} {
  set values {}
  set layer ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0\s*$} $line -> number]} {
      set layer M$number
    } elseif {$layer ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
      dict set values $layer [lindex $line 3]
      set layer ""
    }
  }
  close $stream
  return $values
}

# Split the gap into wire length, capacitance per micron and vias
step "breaking down the differences"
set signal_r [expr {[est::wire_signal_resistance $scene] * 1e-9}]
set signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set layer_r {}
set layer_c {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  dict set layer_r $layer [expr {[est::layer_resistance $tech_layer $scene] * 1e-9}]
  dict set layer_c $layer [expr {[est::layer_capacitance $tech_layer $scene] * 1e9}]
}
set extraction_r [rules_resistance $extraction_rules]
set breakdown {}
foreach class {long path} {
  set sum [dict create nets 0 steiner 0.0 global 0.0 routed 0.0 global_vias 0 routed_vias 0 \
             c_extracted 0.0 c_placement 0.0 c_global 0.0 c_layers 0.0 r_extracted 0.0 r_placement 0.0 \
             r_global 0.0 r_metal 0.0]
  dict for {name kind} $net_class {
    if {($kind ne $class && $kind ne "both") || ![dict exists $routed $name] || ![dict exists $global_length $name]} {
      continue
    }
    if {![dict exists $rc extraction $name] || ![dict exists $rc placement $name] || ![dict exists $rc global_route $name]} {
      continue
    }
    lassign [dict get $routed $name] routed_um layers vias
    lassign [dict get $global_length $name] global_um global_layers global_vias
    dict incr sum nets
    dict set sum steiner [expr {[dict get $sum steiner] + [lindex [dict get $rc placement $name] 0] / $signal_c}]
    dict set sum global [expr {[dict get $sum global] + $global_um}]
    dict set sum routed [expr {[dict get $sum routed] + $routed_um}]
    dict incr sum global_vias $global_vias
    dict incr sum routed_vias $vias
    foreach source {extraction placement global_route} key {extracted placement global} {
      lassign [dict get $rc $source $name] capacitance resistance
      dict set sum c_$key [expr {[dict get $sum c_$key] + $capacitance}]
      dict set sum r_$key [expr {[dict get $sum r_$key] + $resistance}]
    }
    dict for {layer length} $layers {
      set microns [ord::dbu_to_microns $length]
      if {[dict exists $layer_c $layer]} {
        dict set sum c_layers [expr {[dict get $sum c_layers] + [dict get $layer_c $layer] * $microns}]
      }
      if {[dict exists $extraction_r $layer]} {
        dict set sum r_metal [expr {[dict get $sum r_metal] + 1000.0 * [dict get $extraction_r $layer] * $microns}]
      }
    }
  }
  dict set breakdown $class $sum
}

# Candidate values, checked against extraction at the chosen endpoints
# Scaling both placement values by the long nets' sums read WNS -280 ps against -39 ps, because
# the repair's long two-pin wires run on M6 and M7 at a third of the average resistance. The
# candidates therefore take the capacitance from the routed wires and try lower resistances.
set long [dict get $breakdown long]
set wire_c_ratio [expr {round(100.0 * [dict get $long c_extracted] / [dict get $long c_layers]) / 100.0}]
set global_c_ratio [expr {round(100.0 * [dict get $long c_extracted] / [dict get $long c_global]) / 100.0}]
set placement_c_ratio [expr {round(100.0 * [dict get $long c_extracted] / [dict get $long routed] / $signal_c) / 100.0}]
puts [format "  capacitance ratios: extracted over layer values on routed wires %.2f, over the global-route estimate %.2f, per routed um over the signal value %.2f" \
        $wire_c_ratio $global_c_ratio $placement_c_ratio]

set candidates {}
foreach r_scale {1.0 0.8 0.6} {
  lappend candidates placement_r[format %.0f [expr {100 * $r_scale}]]_c[format %.0f [expr {100 * $placement_c_ratio}]] \
    placement $r_scale $placement_c_ratio
}
foreach c_scale [lsort -unique -real [list $wire_c_ratio $global_c_ratio]] {
  lappend candidates global_route_c[format %.0f [expr {100 * $c_scale}]] global_route 1.0 $c_scale
}
set candidate_sources {}
foreach {label kind r_scale c_scale} $candidates {
  step "estimating $label"
  set_parasitics
  if {$kind eq "placement"} {
    set_wire_rc -signal -resistance [expr {$signal_r * $r_scale}] -capacitance [expr {$signal_c * $c_scale}]
    estimate_parasitics -placement
  } else {
    dict for {layer resistance} $layer_r {
      set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] \
        -capacitance [expr {[dict get $layer_c $layer] * $c_scale}]
    }
    estimate_parasitics -global_routing
  }
  measure $label
  lappend candidate_sources $label
  dict set candidate_values $label [list $kind [expr {$signal_r * $r_scale}] [expr {$signal_c * $c_scale}] $r_scale $c_scale]
}
set_parasitics

# Report the worst path under each parasitic source
set worst_pin [lindex $endpoint_pins 0]
read_spef -corner slow $extracted_spef
report_checks -to $worst_pin -scenes slow -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $out_dir/worst_path_extraction.txt
estimate_parasitics -placement
report_checks -to $worst_pin -scenes slow -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $out_dir/worst_path_placement.txt
estimate_parasitics -global_routing
report_checks -to $worst_pin -scenes slow -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $out_dir/worst_path_global_route.txt

set base_sources {extraction placement global_route}
set sources [concat $base_sources $candidate_sources]

# write the net table
step "writing the tables"
set stream [open $out_dir/parasitic_nets.csv w]
set columns {net class fanout steiner_um global_um routed_um vias}
foreach source $base_sources {
  lappend columns ${source}_c_ff ${source}_r_ohm ${source}_delay_ps
}
puts $stream [join $columns ,]
dict for {name class} $net_class {
  set net [dict get $chosen_nets $name]
  set fanout [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  set steiner ""
  if {[dict exists $rc placement $name]} {
    set steiner [format %.2f [expr {[lindex [dict get $rc placement $name] 0] / $signal_c}]]
  }
  set global ""
  if {[dict exists $global_length $name]} {
    set global [lindex [dict get $global_length $name] 0]
  }
  set routed_um ""
  set vias ""
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] routed_um layers vias
    set routed_um [format %.2f $routed_um]
  }
  set row [list $name $class $fanout $steiner $global $routed_um $vias]
  foreach source $base_sources {
    if {[dict exists $rc $source $name]} {
      lassign [dict get $rc $source $name] capacitance resistance
      lappend row [format %.3f $capacitance] [format %.1f $resistance]
    } else {
      lappend row "" ""
    }
    lappend row [format %.2f [dict get $net_delay $name $source]]
  }
  puts $stream [join $row ,]
}
close $stream

set stream [open $out_dir/parasitic_paths.csv w]
set columns {rank endpoint}
foreach source $sources {
  lappend columns ${source}_slack_ps ${source}_arrival_ps ${source}_capture_ps
}
puts $stream [join $columns ,]
set rank 0
foreach endpoint $endpoint_names {
  incr rank
  set row [list $rank $endpoint]
  foreach source $sources {
    if {[dict exists $path_result $endpoint $source]} {
      lassign [dict get $path_result $endpoint $source] slack arrival capture
      lappend row [format %.1f $slack] [format %.1f $arrival] [format %.1f $capture]
    } else {
      lappend row "" "" ""
    }
  }
  puts $stream [join $row ,]
}
close $stream

# Ratios of estimate to extraction per net class
set report {}
lappend report [format "%-20s %-6s %5s  %-13s %-13s %-13s" source class nets "C p50/p90" "R p50/p90" "delay p50/p90"]
foreach source [lrange $base_sources 1 end] {
  foreach class {long path} {
    set ratios {c {} r {} delay {}}
    dict for {name net_kind} $net_class {
      if {$net_kind ne $class && $net_kind ne "both"} {
        continue
      }
      if {![dict exists $rc extraction $name] || ![dict exists $rc $source $name]} {
        continue
      }
      lassign [dict get $rc extraction $name] c_extracted r_extracted
      lassign [dict get $rc $source $name] c_estimated r_estimated
      set d_extracted [dict get $net_delay $name extraction]
      set d_estimated [dict get $net_delay $name $source]
      if {$c_extracted > 0} {
        dict lappend ratios c [expr {$c_estimated / $c_extracted}]
      }
      if {$r_extracted > 0} {
        dict lappend ratios r [expr {$r_estimated / $r_extracted}]
      }
      if {$d_extracted > 0.5} {
        dict lappend ratios delay [expr {$d_estimated / $d_extracted}]
      }
    }
    set line [format "%-20s %-6s %5d " $source $class [llength [dict get $ratios c]]]
    foreach quantity {c r delay} {
      append line [format " %5.2f / %5.2f" [median [dict get $ratios $quantity]] [percentile [dict get $ratios $quantity] 0.9]]
    }
    lappend report $line
  }
}

# Optimism of each estimate over extraction at the chosen endpoints
lappend report ""
lappend report [format "%-22s %8s %9s  %s" source WNS TNS "slack minus extracted slack: min p10 p50 p90 max, mean size"]
set best {}
foreach source $sources {
  set differences {}
  set total 0.0
  foreach endpoint $endpoint_names {
    set difference [expr {[lindex [dict get $path_result $endpoint $source] 0] - [lindex [dict get $path_result $endpoint extraction] 0]}]
    lappend differences $difference
    set total [expr {$total + abs($difference)}]
  }
  set mean [expr {$total / [llength $differences]}]
  lassign [dict get $summary $source] wns tns
  set line [format "%-22s %8.1f %9.1f " $source $wns $tns]
  foreach fraction {0.0 0.1 0.5 0.9 1.0} {
    append line [format " %6.1f" [percentile $differences $fraction]]
  }
  append line [format "  %6.1f" $mean]
  lappend report $line
  if {[dict exists $candidate_values $source]} {
    set kind [lindex [dict get $candidate_values $source] 0]
    if {![dict exists $best $kind] || $mean < [lindex [dict get $best $kind] 1]} {
      dict set best $kind [list $source $mean [percentile $differences 0.9]]
    }
  }
}

lappend report ""
set worst [lindex $endpoint_names 0]
lappend report "worst endpoint $worst"
foreach source $sources {
  lassign [dict get $path_result $worst $source] slack arrival capture
  lappend report [format "  %-22s slack %7.1f  arrival %7.1f  capture clock %6.1f" $source $slack $arrival $capture]
}

# Lengths, capacitance per micron and via resistance
lappend report ""
lappend report [format "%-6s %5s %9s %9s %9s %7s %7s %8s %8s %8s %8s" class nets steiner_um global_um routed_um \
                  "gr/st" "rt/st" c_ext/um c_lyr/um ohm/via vias_gr]
dict for {class sum} $breakdown {
  set routed_um [dict get $sum routed]
  lappend report [format "%-6s %5d %9.0f %9.0f %9.0f %7.3f %7.3f %8.4f %8.4f %8.1f %8.2f" $class [dict get $sum nets] \
                    [dict get $sum steiner] [dict get $sum global] $routed_um \
                    [expr {[dict get $sum global] / [dict get $sum steiner]}] [expr {$routed_um / [dict get $sum steiner]}] \
                    [expr {[dict get $sum c_extracted] / $routed_um}] [expr {[dict get $sum c_layers] / $routed_um}] \
                    [expr {([dict get $sum r_extracted] - [dict get $sum r_metal]) / [dict get $sum routed_vias]}] \
                    [expr {double([dict get $sum global_vias]) / [dict get $sum routed_vias]}]]
}
lappend report "c_ext/um: extracted capacitance per routed um; c_lyr/um: the flow's layer values on the same wires;"
lappend report "ohm/via: extracted resistance less the rules' metal resistance, per routed via; vias_gr: global-route vias per routed via"

lappend report ""
dict for {kind choice} $best {
  lassign $choice source mean p90
  lassign [dict get $candidate_values $source] kind resistance capacitance r_scale c_scale
  if {$kind eq "placement"} {
    lappend report [format "closest placement values (%s, mean difference %.1f ps, p90 %.1f ps): set_wire_rc -signal -resistance %.5f -capacitance %.5f" \
                      $source $mean $p90 $resistance $capacitance]
  } else {
    lappend report [format "closest global-route values (%s, mean difference %.1f ps, p90 %.1f ps): layer capacitance x%.2f" \
                      $source $mean $p90 $c_scale]
    dict for {layer value} $layer_c {
      if {$value > 0.001} {
        lappend report [format "  set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer [dict get $layer_r $layer] [expr {$value * $c_scale}]]
      }
    }
  }
}

set stream [open $out_dir/parasitic_summary.txt w]
foreach line $report {
  puts $stream $line
  puts $line
}
close $stream
step "wrote $out_dir"
