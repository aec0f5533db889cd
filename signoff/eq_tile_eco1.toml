# Covellite-EQ tile sign-off, ECO 1 (symmetric error saturation)
include = "signoff/eq_tile_eco1.limits.toml"
design = "designs/eq_tile_eco1.json"

# The final netlist is proved against the patched RTL, resynthesized
[files]
synth = "build/eq_tile_eco1/synth.v"
def = "build/eq_tile_eco1/final.def"
gds = "build/eq_tile_eco1/final.gds"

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

# The released tile is the start. Its ports, pins, outline, placed cells and
# clock tree stay, and so does every wire and via from V4 up, which holds the
# tile's M5 pins and the M6 bands of the block. The check leaves row fill out
# of the placement, so the fill cells that the clamp cells replace need no
# exception.
[frozen]
start = "build/eq_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6"]
reason = "ECO 1 puts a clamp in front of each bit-0 error flop, in the row fill beside it, and routes it on M1 to M4 alone"

# The ECO's own bounds: a NOR2 and an AO21 in front of each of the four bit-0
# flops, no start cell moved, resized or removed, and the six nets of each
# clamp (the four D nets of its register and its two new nets) rerouted
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# The -8 clamp put back into the patched RTL must fail the patched bench
[[fault]]
patch = "eco/eco1/faults/old_clamp.patch"
fails = "bench"
