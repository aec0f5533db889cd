# Covellite-EQ block sign-off, revision B
include = ["signoff/eq_top_revb.limits.toml", "signoff/eq_top.common.toml", "signoff/eq_top.bumps.toml"]
design = "designs/eq_top_revb.json"

# Revision B's tile views as the block's flow copies them (make REV=b
# tile-views-eq_top); another folder can be named by -D tile_views=FOLDER
[vars]
tile_views = "build/eq_top_revb/tile_views"

# Each mode reads the constraints at the grade's period (constraints/grades.sdc)
[[mode]]
name = "func"
sdc = ["constraints/eq_top_func.sdc"]
vars = { GRADE = "g17" }

[[mode]]
name = "shift"
sdc = ["constraints/eq_top_shift.sdc"]
vars = { GRADE = "g17" }

# Each tile counts at the power of revision B's tile in its own whole run,
# which the block's power and IR drop take from the tile's report
[[macro]]
name = "eq_tile"
lef = "$tile_views/eq_tile.lef"
gds = "$tile_views/eq_tile.gds"
report = "build/signoff/eq_tile_revb/report.json"
lib = { slow = "$tile_views/eq_tile_ss.lib", typical = "$tile_views/eq_tile_tt.lib", fast = "$tile_views/eq_tile_ff.lib" }

[files]
synth = "build/eq_top_revb/synth.v"
def = "build/eq_top_revb/final.def"
gds = "build/eq_top_revb/final.gds"
