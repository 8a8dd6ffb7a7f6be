# second revision, read after the mode's own constraints: hold uncertainty of
# 60 ps on every clock and 0.8 ns on the signal nets; the clock nets keep 0.5 ns
set_clock_uncertainty -hold 0.06 [all_clocks]

set_max_transition 0.8 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
