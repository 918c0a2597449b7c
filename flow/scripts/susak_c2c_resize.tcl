# SETUP REPAIR AT PLACEMENT
# The flow repairs timing only after the tree, so a register that placement
# leaves far from its port is driven across the band by a small cell. Setup
# is repaired here against the planned clock, and the cells are legalized by
# the next step.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
