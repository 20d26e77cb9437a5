# Core clock period of the 1.125 GHz grade, in ps
set core_period 888.889
