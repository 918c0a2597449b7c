# SPEED GRADE 1.0 GHZ
# Read ahead of the level's own constraints, which take the functional period
# from here, so that sign-off of this grade never takes a period from the
# environment. Everything else is the same in both grades.
set ::c2c_func_period 1000
