# Standard cells fill about a third of the room between the SRAMs, so repairs may spend area for time.
# repair_timing otherwise stopped where further steps cost more area than they gained (RSZ-9933).
set_opt_config -area_per_period 20
