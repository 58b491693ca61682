# Port timing in the abutment context

source flow/lib/common.tcl

set corner $::env(FLOW_HANDOFF_CORNER)
set view $::env(FLOW_HANDOFF_VIEW)
set handoff $build/handoff
set model_lib [expr {[info exists ::env(FLOW_HANDOFF_LIB)] ? $::env(FLOW_HANDOFF_LIB) : "$handoff/${design}_$corner.lib"}]
set early_lib [expr {[info exists ::env(FLOW_HANDOFF_EARLY_LIB)] ? $::env(FLOW_HANDOFF_EARLY_LIB) : "$handoff/${design}_${corner}_early.lib"}]
set abstract [expr {[info exists ::env(FLOW_HANDOFF_LEF)] ? $::env(FLOW_HANDOFF_LEF) : "$handoff/$design.lef"}]
set out_file $::env(FLOW_HANDOFF_OUT)
set constraints $handoff/${design}_func_$corner.sdc

proc stop {text} {
  puts "handoff_timing: FAIL, $text"
  exit 1
}

# Take the corner's mean register arrival from its hand-off constraints.
if {![file exists $constraints]} {
  stop "no hand-off constraints $constraints"
}
set channel [open $constraints]
set text [read $channel]
close $channel
if {![regexp -line {^# mean clock arrival at the registers at \w+: ([-0-9.]+) ps} $text -> arrival]} {
  stop "$constraints gives no mean clock arrival"
}
puts "handoff_timing: $view at $corner, mean clock arrival $arrival ps"

step "reading the $corner libraries"
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

if {$view eq "model"} {
  step "reading [file tail $model_lib], [file tail $early_lib] and [file tail $abstract]"
  foreach file [list $model_lib $early_lib $abstract] {
    if {![file exists $file]} {
      stop "no file $file"
    }
  }
  # The late model times setup and the early model hold, as a top reads them.
  read_liberty -max $model_lib
  read_liberty -min $early_lib
  read_lef $tech_lef
  read_lef $abstract
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    stop "[file tail $abstract] holds no macro $design"
  }

  # Wrap the abstract in a top whose ports carry the block's pin names.
  set buses {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set index -1
    regexp {^(.+)\[([0-9]+)\]$} $name -> name index
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {[dict exists $buses $name]} {
      set index [expr {max($index, [lindex [dict get $buses $name] 1])}]
    }
    dict set buses $name [list $direction $index]
  }
  set wrapper $build/handoff_context/context_$corner.v
  file mkdir [file dirname $wrapper]
  set channel [open $wrapper w]
  puts $channel "module ${design}_context ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {name entry} $buses {
    lassign $entry direction index
    if {$index >= 0} {
      puts $channel "  $direction \[$index:0\] $name;"
    } else {
      puts $channel "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_context
} else {
  step "reading 6_final.odb and 6_final.spef"
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
}

# The neighbours' sides of the budgets. Neither side is derated, because the model holds no
# variation. scan_en is released as in the flow, with the shift period for its setup.
step "applying the context constraints"
create_clock -name clk -period 1000 [get_ports $clock_port]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock_port ? [continue] : $port}}]
set_input_delay -clock clk -max [expr {$arrival + 380}] $data_inputs
set_input_delay -clock clk -min $arrival $data_inputs
set_output_delay -clock clk -max [expr {400 - $arrival}] [all_outputs]
set_output_delay -clock clk -min [expr {-$arrival}] [all_outputs]
set_multicycle_path -setup $shift_cycles -from [get_ports $scan_enable_port]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports $scan_enable_port]

step "timing the ports"

# Ports whose paths start or end at an SRAM rest on its typical-only model.
set sram_ports {}
if {$view eq "flat"} {
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]]
  foreach path [find_timing_paths -from $data_inputs -to $sram_pins -path_delay min_max -group_path_count 10000 -endpoint_path_count 100] {
    dict set sram_ports [get_full_name [get_property $path startpoint]] 1
  }
  foreach path [find_timing_paths -from $sram_pins -to [all_outputs] -path_delay min_max -group_path_count 10000 -endpoint_path_count 100] {
    dict set sram_ports [get_full_name [get_property $path endpoint]] 1
  }
}

# Take the worst path from an input or to an output; a port without one has no arc.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set channel [open $out_file w]
set timed 0
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  set sram [dict exists $sram_ports $name]
  puts $channel "$name $direction $setup $hold $sram"
  if {$setup ne "none"} {
    incr timed
  }
}
close $channel
puts "handoff_timing: $view at $corner, [llength [concat $data_inputs [all_outputs]]] ports, $timed with setup slack, [dict size $sram_ports] through an SRAM"
puts "handoff_timing: PASS $view $corner"
