# laypnr's repair of an ECO: no start cell moves for shorter wires, the
# crowded die is not placed again, and only hold ends that miss are padded
lappend fixed_options -skip_cell_moves -skip_placing_again
lappend hold_options -hold_missed_only
