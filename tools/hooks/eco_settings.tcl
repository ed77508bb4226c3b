# The ECO's hold repair mends only the ends that miss its margin. Without -hold_missed_only it also resized
# cells on trigger input paths that met hold, and sign-off read 6.7 ps less setup on them than in the base.
set ::eco_hold_options {-hold_missed_only}
