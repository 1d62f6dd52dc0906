# The hold repair pads every end that meets its margin narrowly, by its own allowance for coupling
# and variation (RSZ-9495), and on the finished layout of 1.0 that was 1,627 ends and 967 buffers.
# The ECO repairs only the ends that miss the margin, and moves no cell of the routed layout.
set setup_repair_options {-skip_cell_moves}
set hold_repair_options {-hold_missed_only -skip_cell_moves}
