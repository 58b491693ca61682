# Synthesis

yosys -import
source $::env(FLOW_SETUP)
set build $::env(FLOW_BUILD)
set rtl_files $::env(FLOW_RTL)
set include_dirs [lmap dir [split [string trim $::env(FLOW_INCLUDE)]] {string cat -I $dir}]

# libraries by corner and Vt
proc corner_libs {corner tags} {
  global lib_dir
  set libs {}
  foreach tag $tags {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${release}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set map_libs [corner_libs $synth_corner $vt_tags]
set seq_lib [lindex [corner_libs $synth_corner [lindex $vt_tags 0]] end]

# Read RVT cells only as boxes, so that an RVT instance in the RTL elaborates and can be swapped.
foreach lib [concat $map_libs [corner_libs $synth_corner R] $sram_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$include_dirs {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Keep the per-unit reset registers, the stall copies and the select copies apart, because
# opt_merge folds equal registers into one however far apart their loads lie.
yosys proc
setattr -set keep 1 $design/w:rst_* $design/w:stall_west $design/w:stall_east %u %u %ci1 $design/t:\$dff %i
setattr -set keep 1 $design/w:*.u_lane.stall $design/w:u_window_*.stall %u %ci1 $design/t:\$dff %i
setattr -set keep 1 $design/w:u_sequencer.g_split_own.*.half_* $design/w:u_sequencer.port_idle %u %ci1 $design/t:\$dff %i

# Swap RVT cells from the RTL for their LVT twins.
foreach cell [tee -q -s result.string select -list-mod =*_ASAP7_75t_R] {
  chtype -map $cell [string range $cell 0 end-1]L
}

# Keep the state registers as the RTL writes them: a re-encoded state machine
# has no register-by-register match for the RTL's equivalence proof.
synth -top $design -flatten -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name every flop after the register it holds, for equivalence and scan queries.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# checks and reports
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
