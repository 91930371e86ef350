set core_period 7.8125
set reg_period 20.0
set test_setting 0
source constraints/common.sdc
source constraints/grade_128mhz/tables.sdc
