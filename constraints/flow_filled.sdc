set core_period 8.68
set reg_period 20.0
set test_setting ""
source constraints/common.sdc

# data transition, for the flow's repairs alone
# Under the fill's bound on each net's capacitance, long nets behind weak gates lose most of a path's slack, so the
# flow holds every net to 0.6 ns and buffers them; sign-off's constraints keep the library's limits.
set_max_transition 0.6 [current_design]
