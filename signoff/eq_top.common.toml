# Covellite-EQ block sign-off: what every grade and outline shares
# The block's configuration of each grade and outline (eq_top.toml,
# eq_top_g19.toml, eq_top_compact.toml) includes this file beside its limits
# and its outline's supply bumps.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "compute reset, asserted asynchronously at the port and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage[1]", "u_cfg_crossing.fabric_reset_n"]
reason = "each domain's reset, shown to the other domain through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.request", "u_cfg_crossing.acknowledge"]
reason = "four-phase handshake of a register access, each level through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.payload"]
reason = "access command, held in the fabric domain while its request is pending and taken on the synchronized request; the exception is hresetn, from whose third hclk edge on the payload is loaded again, which is safe because the clk period is at least 0.471 ns shorter than the hclk period (the clock relation of Covellite-EQ integration notes, Clocks), so that the compute side's last take of a request raised before the reset comes before that edge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.reply_held"]
reason = "read data, held in the compute domain while the acknowledge is high and taken on the synchronized acknowledge"

# AHB-Lite inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave ignores the burst type, protection and lock, and htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY (Covellite-EQ interface, AHB-Lite slave)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched by placement; the RTL ties scan_out low and leaves scan_in unread"
