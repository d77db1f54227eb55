source [file join [file dirname [info script]] .. func.sdc]

# EXTENDED-TEMPERATURE GRADE
# The grade's qualification asks 60 ps of hold uncertainty, where the base revision has 40 ps.
set_clock_uncertainty -hold 0.06 [all_clocks]
# The same qualification holds transitions to 0.9 ns, where the base revision allows 1.2 ns.
set_max_transition 0.9 [current_design]
set_max_transition 0.9 [all_outputs]
