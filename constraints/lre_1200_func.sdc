# lre block, functional mode at 1.2 GHz (sign-off)

set sdc_dir [file dirname [info script]]
source $sdc_dir/grade_1200.sdc
source $sdc_dir/mode_func.sdc
