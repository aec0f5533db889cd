# Covellite-EQ block sign-off, 19 GBd grade (842 ps)
include = ["signoff/eq_top_g19.limits.toml", "signoff/eq_top.common.toml", "signoff/eq_top.bumps.toml"]
design = "designs/eq_top_g19.json"

# The tile's views as the top's flow copies them (make GRADE=g19 tile-views-eq_top);
# another folder can be named by -D tile_views=FOLDER
[vars]
tile_views = "build/eq_top_g19/tile_views"

# Each mode reads the constraints at the grade's period (constraints/grades.sdc)
[[mode]]
name = "func"
sdc = ["constraints/eq_top_func.sdc"]
vars = { GRADE = "g19" }

[[mode]]
name = "shift"
sdc = ["constraints/eq_top_shift.sdc"]
vars = { GRADE = "g19" }

[[macro]]
name = "eq_tile"
lef = "$tile_views/eq_tile.lef"
gds = "$tile_views/eq_tile.gds"
report = "build/signoff/eq_tile_g19/report.json"
lib = { slow = "$tile_views/eq_tile_ss.lib", typical = "$tile_views/eq_tile_tt.lib", fast = "$tile_views/eq_tile_ff.lib" }

[files]
synth = "build/eq_top_g19/synth.v"
def = "build/eq_top_g19/final.def"
gds = "build/eq_top_g19/final.gds"

# Each tile draws 5.41 mW, the power of the grade's tile in its own whole run
# on the workload at TT.
[power]
macro_mw.eq_tile = 5.41
