# Barinas-LTM scan shift mode

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Leave scan_en free, timed as an input like the other test ports. A clock gate whose SE is
# held at 1 passes no clock edge in the timer, and holding the scan flops' SE pins instead would
# leave scan_en untimed at them. Free, every scan flop is timed through SI and D, the gated
# registers keep their clocks, and scan_en is timed to every SE pin, clock gate and macro enable.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# grid input
set grid_inputs [get_ports {s_grid_tdata[*] s_grid_tuser s_grid_tlast s_grid_tvalid}]
set_input_delay {*}$outside -max 2000 $grid_inputs
set_input_delay {*}$outside -min 0 $grid_inputs
set_output_delay {*}$outside -max 2000 [get_ports s_grid_tready]
set_output_delay {*}$outside -min 0 [get_ports s_grid_tready]

# pixel input
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tuser s_pix_tlast s_pix_tvalid}]
set_input_delay {*}$outside -max 2000 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 2000 [get_ports s_pix_tready]
set_output_delay {*}$outside -min 0 [get_ports s_pix_tready]

# gain output
set gain_outputs [get_ports {m_gain_tdata[*] m_gain_tuser m_gain_tlast m_gain_tvalid solve_done}]
set_output_delay {*}$outside -max 2000 $gain_outputs
set_output_delay {*}$outside -min 0 $gain_outputs
set_input_delay {*}$outside -max 2000 [get_ports m_gain_tready]
set_input_delay {*}$outside -min 0 [get_ports m_gain_tready]

# The reset is a timed input like the streams: its only load is the synchronizer's first stage,
# which samples it on clk, and the synchronizer still guards against an unaligned source.
set_input_delay {*}$outside -max 2000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# test ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
