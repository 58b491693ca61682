# Flow library

source $::env(FLOW_SETUP)
set block_dir [file dirname $::env(FLOW_SETUP)]
source $block_dir/stages.tcl
set build $::env(FLOW_BUILD)
set func_sdc $::env(FLOW_FUNC_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)
set_thread_count $threads

# Silence global_connect's warning for each dont_touch spare gate. Their supplies are joined
# when they are placed, and check_supplies still fails on any supply pin left open.
suppress_message ODB 383

# Print a step banner with the elapsed time.
set start_time [clock milliseconds]
proc step {text} {
  set seconds [expr {([clock milliseconds] - $::start_time) / 1000.0}]
  puts [format "== %7.1f s  %s" $seconds $text]
}

# Stop the stage with a message and a non-zero exit.
proc fail {text} {
  puts "FLOW FAIL: $text"
  exit 1
}

# Liberty files of one corner, every Vt in use, plus the macro.
proc corner_libs {corner} {
  global lib_dir vt_tags sram_lib
  set libs {}
  foreach tag $vt_tags {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${release}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  lappend libs $sram_lib
  return $libs
}

proc read_lefs {} {
  global tech_lef platform_dir vt_tags sram_lef
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $sram_lef
}

# Read Liberty for the repair corners; the first file read sets ps and fF.
proc read_libs {} {
  global corners platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $name $lib
    }
  }
}

# Wire parasitics per layer; the platform leaves M8 and M9 without resistance. Clock nets
# take the tree's layer, since the platform's clock estimate is three times M5's resistance.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $::clock_wire_layer

  # Scale the routing layers' capacitance by 1.16, the ratio of extracted to estimated
  # capacitance per routed micron on full-7 (runs/estimate-vs-extraction.rst). Global-route
  # estimates read this; the clock estimate above keeps the platform's M5 values.
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.14069E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.78588E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.19743E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.99048E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.04329E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.70555E-01
}

proc set_dont_use_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }

  # Release the scan flops that the netlist holds, at their own size. While they are barred, the
  # resizer finds no size of them and so no input capacitance, and its fanout-of-4 rule before
  # placement then puts a buffer on every flop output. Their other sizes stay barred, since the
  # same step would otherwise trade those buffers for flops upsized to x4.
  set block [ord::get_db_block]
  if {$block ne "NULL"} {
    set masters {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set masters $master 1
      }
    }
    foreach master [dict keys $masters] {
      unset_dont_use [get_lib_cells */$master]
    }
  }
}

# Open a stage database with its libraries and the flow constraints.
proc load_stage {name} {
  global build
  read_libs
  read_db $build/$name.odb
  set_parasitics
  set_dont_use_cells
  read_flow_constraints
}

proc save_stage {name} {
  global build
  step "writing $name.odb"
  write_db $build/$name.odb
}

# Source constraint files and fail on any name that matches nothing.
proc read_constraints {files} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_unchecked $id $message
  }
  foreach file $files {
    source $file
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {[llength $::unmatched]} {
    fail "constraints name objects that do not exist: [join $::unmatched {; }]"
  }
}

# Time the functional mode with scan_en released, so that shift paths get hold repair too.
# Paths from scan_en itself get the shift period for setup, because scan_en only changes
# between shift and capture, and sign-off's shift mode times it at that period.
proc read_flow_constraints {} {
  global func_sdc scan_enable_port shift_cycles
  read_constraints [list $func_sdc]
  unset_case_analysis [get_ports $scan_enable_port]
  set_multicycle_path -setup $shift_cycles -from [get_ports $scan_enable_port]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports $scan_enable_port]
}

proc sram_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Report worst and total slack of the slow corner.
proc report_slow_slack {file} {
  set out [open $file w]
  set wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  foreach {label value} [list setup_wns_ps $wns setup_tns_ps $tns hold_wns_fast_ps $hold] {
    set text [format "%s %.1f" $label [sta::time_sta_ui $value]]
    puts $out $text
    puts $text
  }
  close $out
}

# Report cell count, SLVT share and utilization of cells, taps and SRAMs over the core, fill left out.
proc report_cells {file} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set out [open $file w]
  foreach line [list "cells $cells" [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]] \
                  [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]] {
    puts $out $line
    puts $line
  }
  close $out
}

# Parasitics of a stage: extracted once routed, estimated from placement before.
proc stage_parasitics {stage} {
  global extraction_rules
  if {[string match 5_2_* $stage] || [string match 6_* $stage]} {
    extract_parasitics -ext_model_file $extraction_rules
  } else {
    estimate_parasitics -placement
  }
}
