# lre block, at-speed capture mode at 1.125 GHz (sign-off)

set sdc_dir [file dirname [info script]]
source $sdc_dir/grade_1125.sdc
source $sdc_dir/mode_capture.sdc
