set core_period 7.8125
set reg_period 20.0
set test_setting ""
source constraints/common.sdc
