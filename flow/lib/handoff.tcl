# Hand-off views of one corner

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl

# The timing model of a corner is written in a session that holds that corner alone, because
# with both corners loaded the fast model took its clock-to-output from the slow corner.
set corner $::env(FLOW_HANDOFF_CORNER)
set handoff $build/handoff
set generator "OpenROAD [ord::openroad_version]"

# Name the generator at the head of a written view, because neither writer does.
proc name_generator {file pattern line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub $pattern $text $line text]} {
    fail "no place for the generator's name in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

step "reading the $corner libraries"
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

step "reading 6_final.odb and 6_final.spef"
if {![file exists $build/6_final.spef] || [file size $build/6_final.spef] == 0} {
  fail "no parasitics in $build/6_final.spef"
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
report_parasitic_annotation

# Read the constraints without the drivers of the data inputs, because write_timing_model
# would count a driver into every arc of its port and the top adds its own. Leave the output
# loads out as well: the parasitics are reduced with the loads present at the first timing,
# and the writer, which adds its own load axis, then counted them twice (9 ps at SS). scan_en
# is released as in the flow, so that scan_in and scan_en get arcs as well.
step "reading the functional constraints"
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_on
proc set_driving_cell {args} {
  set ::port_driver [lrange $args 0 end-1]
}
rename set_load set_load_on
proc set_load {args} {}
read_flow_constraints
rename set_load {}
rename set_load_on set_load
if {![info exists port_driver] || ![regexp -- {-lib_cell (\S+)} $port_driver -> driver_cell]} {
  fail "the constraints set no driving cell"
}

# Keep the driver on clk, whose pin feeds a long wire to the roots of the tree. Driven from an
# ideal source, that wire made every clock arc of the model 40 ps later than the flat block's
# at SS. The driver's delay into the lumped pin is taken out again below.
set_driving_cell_on {*}$port_driver [get_ports $clock_port]

step "writing ${design}_$corner.lib"
set lib_file $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Time the driver into the model's clk pin capacitance in a session of its own, as a top
# that reads the model will: a driving cell on a port wired straight to the loaded pin.
set channel [open $lib_file]
set model [read $channel]
close $channel
if {![regexp {pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $model -> clock_cap]} {
  fail "no capacitance of clk in $lib_file"
}
set driver_dir $build/handoff_driver_$corner
file mkdir $driver_dir
set channel [open $driver_dir/driver.v w]
puts $channel "module clock_driver (in, out);
  input in;
  output out;
  assign out = in;
endmodule"
close $channel
set channel [open $driver_dir/driver.tcl w]
puts $channel [string map [list FLOW_LIB $flow_lib CORNER $corner DRIVER_V $driver_dir/driver.v CAP $clock_cap DRIVER $port_driver] {
source FLOW_LIB/common.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs CORNER] {
  read_liberty $lib
}
read_lefs
read_verilog DRIVER_V
link_design clock_driver
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports in]
set_driving_cell DRIVER [get_ports in]
set_load CAP [get_ports out]
set_output_delay 0 -clock clk [get_ports out]
foreach edge {rise fall} {
  set path [find_timing_paths -${edge}_to [get_ports out] -path_delay max]
  puts "driver_delay $edge [expr {1000 - [get_property $path slack]}]"
}
}]
close $channel
if {[catch {exec openroad -exit -no_init $driver_dir/driver.tcl 2>@1} output]} {
  fail "the driver session failed: $output"
}
if {![regexp {driver_delay rise ([-0-9.e]+)} $output -> driver_rise] ||
    ![regexp {driver_delay fall ([-0-9.e]+)} $output -> driver_fall]} {
  fail "the driver session gave no delay: $output"
}
puts [format "handoff: %s into %.2f fF at %s, %.1f ps rise, %.1f ps fall" $driver_cell $clock_cap $corner $driver_rise $driver_fall]

# Take the driver's delay out of every clock arc, so that a top that drives clk adds it back
# once: clock-to-output, hold and the insertion delays shrink by it and setup grows.
step "referring ${design}_$corner.lib to the clk pin"
set shifted 0
set lines {}
set timing_type ""
set table ""
foreach line [split $model \n] {
  regexp {timing_type : (\w+);} $line -> timing_type
  regexp {^\s*(\w+)\(\w+\) \{} $line -> table
  if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set offset ""
    switch -glob -- "$timing_type $table" {
      "rising_edge cell_*" - "hold_rising *_constraint" - "*_clock_tree_path cell_rise" {
        set offset [expr {-$driver_rise}]
      }
      "setup_rising *_constraint" {
        set offset $driver_rise
      }
      "*_clock_tree_path cell_fall" {
        set offset [expr {-$driver_fall}]
      }
    }
    if {$offset ne ""} {
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]
      set line "$head$numbers$tail"
      incr shifted
    }
  }
  lappend lines $line
}
if {$shifted == 0} {
  fail "no clock arc found in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $lines \n]
close $channel
name_generator $lib_file {comment\s*:\s*"";} [format \
  "comment : \"Generated by %s write_timing_model from 6_final.odb, clock arcs less %.1f ps rise and %.1f ps fall of %s driving clk\";" \
  $generator $driver_rise $driver_fall $driver_cell]
puts "handoff: $shifted clock tables less the clk driver"

# The writer gives each output one clock-to-output arc, taken from the latest path, and a top
# takes the same arc for hold. On full-7's views that put the earliest output change 14 to 23
# ps later than the flat block's. The early model is a copy whose output arcs are lowered by
# the gap between the latest and the earliest path to that port in this session. Both paths
# end in the port's one driver, so the gap does not depend on the load, and the load axis of
# the late arc stays. A top reads it with read_liberty -min.
step "writing ${design}_${corner}_early.lib"
# The writer leaves out the derates for on-chip variation, so the gap is taken without them too.
unset_timing_derate
set gaps {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    # A path end lives only until the next search, so each arrival is read at once.
    set arrivals {}
    foreach side {max min} {
      set paths [find_timing_paths -${edge}_to $port -path_delay $side]
      if {[llength $paths]} {
        lappend arrivals [[lindex $paths 0] data_arrival_time]
      }
    }
    if {[llength $arrivals] < 2} {
      continue
    }
    set gap [expr {([lindex $arrivals 0] - [lindex $arrivals 1]) * 1e12}]
    if {$gap < 0} {
      fail "$name: earliest $edge arrival after the latest"
    }
    dict set gaps $name $edge $gap
  }
}
set channel [open $lib_file]
set model [read $channel]
close $channel
set lines {}
set pin ""
set timing_type ""
set table ""
set lowered 0
set largest 0.0
foreach line [split $model \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> timing_type
  regexp {^\s*(\w+)\(\w+\) \{} $line -> table
  if {[regexp {^(\s*library\s*\()([^)]*)(\).*)$} $line -> library_head library_name library_tail]} {
    set line "$library_head${library_name}_early$library_tail"
  }
  if {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set edge [string range $table 5 end]
    if {![dict exists $gaps $pin] || ![dict exists $gaps $pin $edge]} {
      fail "$pin has a $table arc but no $edge path in the flat timing"
    }
    set gap [dict get $gaps $pin $edge]
    set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - $gap}]}] ,]$tail"
    set largest [expr {max($largest, $gap)}]
    incr lowered
  }
  lappend lines $line
}
if {$lowered == 0} {
  fail "no output arc lowered in the early model"
}
set early_file $handoff/${design}_${corner}_early.lib
set channel [open $early_file w]
puts -nonewline $channel [join $lines \n]
close $channel
name_generator $early_file {comment : "Generated by ([^"]*)";} \
  {comment : "Generated by \1; early copy by flow/lib/handoff.tcl, each output arc lowered to its earliest path";}
puts [format "handoff: %d output tables lowered in the early model, by %.1f ps at most" $lowered $largest]

# Write the abstract once, from the slow session.
if {$corner eq "SS"} {
  step "writing $design.lef"
  set lef_file $handoff/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  name_generator $lef_file {^} "# Generated by $generator write_abstract_lef from 6_final.odb\n"
}

step "done"
