# The kit's hold cells (HB1xp67 to HB4xp67) fall under *xp* in the don't-use list. They are freed for hold repair
# alone, in RVT, where a cell buys the most delay for its area and leakage: at the fast corner HB4xp67 gives about
# 34 ps against 13 ps for BUFx2, at 1.4 times its area. In run 8's clock-tree database, stripped of its 8,978 BUFx2
# hold buffers, the same repair took 4,279 HB4xp67 instead.
# At the slow corner HB4xp67 takes about 110 ps, so a hold cell must leave its path the setup margin of the stage:
# without it the repair on the global route (trial 9E) took a path from +20.3 ps to +0.3 ps with one hold cell.
proc repair_hold {hold_margin setup_margin} {
    set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_dont_use $hold_cells
}
