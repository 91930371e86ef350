set core_period 7.8125
set reg_period 20.0
set test_setting ""
source constraints/common.sdc

# data transition, for the flow's repairs alone
# Long nets behind weak gates reached 1.8 ns of transition and lost most of the read path's slack to the fill's
# bound, so the flow holds every net to 0.6 ns and buffers them; sign-off's constraints keep the library's limits.
set_max_transition 0.6 [current_design]
