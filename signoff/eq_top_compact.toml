# Covellite-EQ block sign-off, compact outline (941 ps)
include = ["signoff/eq_top_compact.limits.toml", "signoff/eq_top.common.toml", "signoff/eq_top_compact.bumps.toml"]
design = "designs/eq_top_compact.json"

# The tile's views as the top's flow copies them (make OUTLINE=compact tile-views-eq_top);
# another folder can be named by -D tile_views=FOLDER
[vars]
tile_views = "build/eq_top_compact/tile_views"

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
report = "build/signoff/eq_tile_compact/report.json"
lib = { slow = "$tile_views/eq_tile_ss.lib", typical = "$tile_views/eq_tile_tt.lib", fast = "$tile_views/eq_tile_ff.lib" }

[files]
synth = "build/eq_top_compact/synth.v"
def = "build/eq_top_compact/final.def"
gds = "build/eq_top_compact/final.gds"

# Each tile draws 5.12 mW, the power of the compact tile in its own whole run
# on the workload at TT (run 22).
[power]
macro_mw.eq_tile = 5.12
