# Functional mode of the 1.5 GHz grade (ps, fF)
# The core period is the grade's one figure; func_mode.sdc derives the rest from it.
set core_period_ps 666
source [file join [file dirname [info script]] func_mode.sdc]
