# Covellite-EQ tile sign-off, revision B
include = "signoff/eq_tile_revb.limits.toml"
design = "designs/eq_tile_revb.json"

# The layout is proved against revision B's own synthesis of the patched RTL
[files]
synth = "build/eq_tile_revb/synth.v"
def = "build/eq_tile_revb/final.def"
gds = "build/eq_tile_revb/final.gds"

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

# The -8 clamp put back into the patched RTL must fail the bench
[[fault]]
patch = "signoff/faults/eq_tile_revb_old_clamp.patch"
fails = "bench"
