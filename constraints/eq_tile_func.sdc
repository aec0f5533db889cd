# Covellite-EQ tile, functional mode

source constraints/grades.sdc
set period $grade_period

# Capture from the functional inputs, and let every clock gate follow its own
# enable.
set scan_enable 0

source constraints/eq_tile_common.sdc
