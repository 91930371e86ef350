# shared tables to the lanes
set table_words [get_cells -regexp {u_control_registers\.gen_(blend\[\d+\]\.value|ramp\[\d+\]\.(left|right)_value)\[\d+\]\$_DFF.*}]
set lane_table_inputs [get_pins -regexp {gen_lane\[\d+\]\.u_lane\.(weighted_e5|ramp_e4)\[\d+\]\$_DFF_P_/D}]

# BLEND and the stitch ramps are written only while no frame is in flight, and the lanes' clocks stay off in the
# cycle after one with no frame in flight, so in mission mode a lane never captures a table word at the edge after
# it changes. Their paths to the E5 product and the E4 ramp register therefore get two cycles for setup, with hold
# kept at the launching edge. The specification, section Shared tables of the 128 MHz grade, gives the unit proofs.
# Shift mode leaves this file out, since its last shift edge can change a table word right before a capture.
set_multicycle_path -setup 2 -from $table_words -to $lane_table_inputs
# hold at the launching edge, as for a single-cycle path
set_multicycle_path -hold 1 -from $table_words -to $lane_table_inputs
