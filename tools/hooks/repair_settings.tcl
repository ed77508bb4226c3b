# The core has room, so repairs may spend area for time (RSZ-9933 otherwise ends them early).
set_opt_config -area_per_period 20
