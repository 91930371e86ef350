set core_period 8.68
set reg_period 20.0
set test_setting 0
source constraints/common.sdc
