set core_period 50.0
set reg_period 50.0
set test_setting 1
source constraints/common.sdc
