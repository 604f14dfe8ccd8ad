source constraints/cft_shift.sdc

# B0 rules: aging margin on hold, and a tighter signal transition
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
set_max_transition -clock_path 75 [all_clocks]
