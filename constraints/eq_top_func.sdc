# Covellite-EQ block, functional mode

source constraints/grades.sdc
set clk_period $grade_period
set hclk_period 2500

# Hold scan off, so that the flops take their data inputs and the clock gates
# follow their enables
set scan_enable 0

# Samples and symbols come from and go to abutting neighbors, and the AHB-Lite
# fabric takes more than half of its period.
set sample_budget [expr {round(0.4 * $grade_period)}]
set symbol_budget [expr {round(0.4 * $grade_period)}]
set ahb_budget 1375

source constraints/eq_top_common.sdc
