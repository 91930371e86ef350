set core_period 8.68
set reg_period 20.0
set test_setting ""
source constraints/common.sdc
