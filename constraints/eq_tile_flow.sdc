# Covellite-EQ tile, layout flow

source constraints/grades.sdc
set period $grade_period

# Leave scan_en free, so that its buffer tree and the shift paths are repaired
# along with the functional paths.
set scan_enable free

source constraints/eq_tile_common.sdc
