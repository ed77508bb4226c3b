source [file dirname [info script]]/jam_lane_shift.sdc

# production stepping
# Hold takes 10 ps of uncertainty at every corner, and signal nets are held to 80 ps of transition. Clock
# nets keep the base limit of 100 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 -data_path [all_clocks]
