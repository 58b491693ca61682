# Scan shift cell models

yosys -import
source $::env(FLOW_SETUP)

# Model every Vt in use from the synthesis corner's Liberty. Yosys leaves out the
# clock gate, which has no function there, so its model comes from tb/models.
foreach tag $vt_tags {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${tag}VT_${synth_corner}_nldm_${release}.lib.gz
  }
  read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${synth_corner}_nldm_220123.lib
}

# Merge each flop model's duplicate state register, which halves the simulation time.
opt -purge
write_verilog -noattr $::env(SCAN_CELLS)
