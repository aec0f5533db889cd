# Revision B settings

# Clock gates
# The DC clock gates load their clock pin with 6.17 fF, against 2.27 fF for
# ICGx1 to ICGx5, and the tree builder took them for 52 of the 74 gates.
# Every gate's clock pin switches each cycle, so the trunk that drives them
# cost more than the gated branches below. Barred, the builder sizes the gates
# among ICGx1 to ICGx5 and puts a buffer below a gate where it needs one.
lappend dont_use ICG*DC_ASAP7*

# Clock tree
# The smaller buffers let the builder size each cell of the trunk and the
# leaves to its load, in place of the four sizes of the release.
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Sink clusters
# The gates lie among their registers all over the tile, and with the
# default span the trunk's last buffers took two gates each. Clusters up to
# 50 um across take the gates of a band of the tile's width under one buffer,
# and 40 sinks at most keep the registers' clock slew at SS under the
# release's 39 ps.
set clock_cluster_size 40
set clock_cluster_diameter 50

# Abstract
# The tile's wire left one pin (cfg_wdata[8]) by a via 24 nm past the pin's
# end, and the abstract gave the rest of its landing as an obstruction
# 47 nm long that abuts the pin. The block's wire on that pin then broke the
# end-of-line keep-out of M5 in every tile (32 markers in the block's
# sign-off). Stubs under 0.1 um are written as part of their pin.
set pin_stub_limit 0.1
