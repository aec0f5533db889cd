# Covellite-EQ block, layout flow

source constraints/grades.sdc
set clk_period $grade_period
set hclk_period 2500

# Time scan_en both ways, so that repair builds its tree and pads the scan
# paths for hold
set scan_enable free

set sample_budget [expr {round(0.4 * $grade_period)}]
set symbol_budget [expr {round(0.4 * $grade_period)}]
set ahb_budget 1375

source constraints/eq_top_common.sdc

# scan_en changes only while the clocks run at the shift period, and the
# functional mode holds it by case analysis. Bound its tree by the shift
# budget (60% of 10 ns) rather than the compute period, so that the flow
# buffers it for load and slew but not for speed.
set_max_delay 6000 -from [get_ports scan_en]
