base setup_ps 50.95 hold_ps 4.64 slew_violators 14 instances 217873
round 1 slow_drivers 5 hold_ps 4.64
buffer after _5451_/Y (AO33x2_ASAP7_75t_SL)
buffer after u_regs._4220_/Y (OA332x2_ASAP7_75t_SL)
buffer after u_rs_decoder._4931_/SN (FAx1_ASAP7_75t_L)
round 2 slow_drivers 0 hold_ps 4.64
eco setup_ps 50.95 hold_ps 4.64 slew_violators 0
cells_base 78448 added 3 removed 0 resized 2 moved 2 moved_pct 0.003 changed 5 changed_pct 0.006
