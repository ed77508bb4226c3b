# The core has room, so repairs may spend area for time (RSZ-9933 otherwise ends them early).
set_opt_config -area_per_period 20
# The second hold pass, with scan_en free, mends only the ends that miss its margin: without
# -hold_missed_only it also sized down the input buffers of trigger inputs that met hold, for 50 ps of setup.
set ::shift_hold_options {-hold_missed_only}
