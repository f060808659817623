source [file join [file dirname [info script]] func.sdc]

# The extended-temperature stepping raises the hold uncertainty to 60 ps and,
# for aging, holds every net to 1.0 ns of transition. Both replace the base
# values read above.
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk apb_clk}]
set_max_transition 1.0 [current_design]
