# Under --no-guess the run ends by its clock and timing checks alone, since slack and limits before the clock
# tree belong to placement.
check_run {clocked timed}
