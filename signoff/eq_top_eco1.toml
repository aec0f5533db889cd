# Covellite-EQ block sign-off, ECO 1 (symmetric error saturation)
include = ["signoff/eq_top_eco1.limits.toml", "signoff/eq_top.common.toml", "signoff/eq_top.bumps.toml"]
design = "designs/eq_top_eco1.json"

# The ECO'd tile's views as the block's flow copies them (make ECO=eco1
# tile-views-eq_top); another folder can be named by -D tile_views=FOLDER
[vars]
tile_views = "build/eq_top_eco1/tile_views"

# Each mode reads the constraints at the grade's period (constraints/grades.sdc)
[[mode]]
name = "func"
sdc = ["constraints/eq_top_func.sdc"]
vars = { GRADE = "g17" }

[[mode]]
name = "shift"
sdc = ["constraints/eq_top_shift.sdc"]
vars = { GRADE = "g17" }

[[macro]]
name = "eq_tile"
lef = "$tile_views/eq_tile.lef"
gds = "$tile_views/eq_tile.gds"
report = "build/signoff/eq_tile_eco1/report.json"
lib = { slow = "$tile_views/eq_tile_ss.lib", typical = "$tile_views/eq_tile_tt.lib", fast = "$tile_views/eq_tile_ff.lib" }

# The block's own database is release 1.2's, copied whole; its GDS is merged
# anew with the ECO'd tile's
[files]
synth = "build/eq_top_eco1/synth.v"
def = "build/eq_top_eco1/final.def"
gds = "build/eq_top_eco1/final.gds"

# Each tile draws 5.13 mW, the power of the ECO'd tile in its own whole run
# on the workload at TT.
[power]
macro_mw.eq_tile = 5.13

# Nothing of the block's own may change. Its final DEF is release 1.2's byte
# for byte, which the frozen check does not take as a start, so the check
# compares the block's netlist with release 1.2's, and the project's own
# check (make ECO=eco1 checks) compares the DEF by hash.
[frozen]
start = "build/eq_top/final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "ECO 1 changes only the tile; the block keeps release 1.2's routed database and takes the ECO'd tile's views"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
