# SPEED GRADE 1100 MHZ
# Read ahead of the level's own constraints, which take the functional period
# from here. Everything else (corners, derates, uncertainty, port budgets in
# ps, the shift and ring clocks) is the same in both grades.
set ::c2c_func_period 909
