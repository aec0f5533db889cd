# Covellite-EQ tile sign-off, compact outline (941 ps)
include = "signoff/eq_tile_compact.limits.toml"
design = "designs/eq_tile_compact.json"

[files]
synth = "build/eq_tile_compact/synth.v"
def = "build/eq_tile_compact/final.def"
gds = "build/eq_tile_compact/final.gds"

# Each mode reads the constraints at the grade's period (constraints/grades.sdc)
[[mode]]
name = "func"
sdc = ["constraints/eq_tile_func.sdc"]
vars = { GRADE = "g17" }

[[mode]]
name = "shift"
sdc = ["constraints/eq_tile_shift.sdc"]
vars = { GRADE = "g17" }

# The tile's own port budgets: 40% of the period outside the tile
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains after the first placement; the RTL leaves scan_in unread and ties scan_out low"
