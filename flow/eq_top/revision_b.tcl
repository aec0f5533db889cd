# Revision B settings

# Clock gates
# As in the tile, the DC clock gates load the trunk with 6.17 fF a clock pin
# against 2.27 fF for ICGx1 to ICGx5, and the tree builder took them for 103
# of the top's 106 gates, whose registers switch rarely. Barred, the builder
# sizes the gates among ICGx1 to ICGx5.
lappend dont_use ICG*DC_ASAP7*

# Clock tree
# The smaller buffers let the builder size each cell below the taps to its
# load, in place of the four sizes of the release.
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
