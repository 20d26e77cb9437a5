# Core clock period of the 1.2 GHz grade, in ps
set core_period 833.333
