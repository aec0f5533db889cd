# Covellite-EQ block sign-off: what both speed grades share
# The block's configuration of each grade (eq_top.toml, eq_top_g19.toml)
# includes this file beside its limits.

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
reason = "access command, held in the fabric domain while its request is pending and taken on the synchronized request"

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

# Supply bumps
# A checkerboard of 16 um bumps at a pitch of 43.2 um (two M9 strap pitches),
# VDD and VSS alternating, is centred on the die. Each bump feeds the M9 strap
# of its net under it at three points. The points are written by
# flow/eq_top/bumps.py from the power grid of the layout, which both speed
# grades share. Each grade's configuration gives the power that each tile
# draws, which the top's grid carries to its M6 pins.
[power]
sources.VDD = [["M9", 28.080, 19.507], ["M9", 28.080, 24.840], ["M9", 28.080, 30.173], ["M9", 114.480, 19.507], ["M9", 114.480, 24.840], ["M9", 114.480, 30.173], ["M9", 200.880, 19.507], ["M9", 200.880, 24.840], ["M9", 200.880, 30.173], ["M9", 287.280, 19.507], ["M9", 287.280, 24.840], ["M9", 287.280, 30.173], ["M9", 373.680, 19.507], ["M9", 373.680, 24.840], ["M9", 373.680, 30.173], ["M9", 460.080, 19.507], ["M9", 460.080, 24.840], ["M9", 460.080, 30.173], ["M9", 546.480, 19.507], ["M9", 546.480, 24.840], ["M9", 546.480, 30.173], ["M9", 71.280, 62.707], ["M9", 71.280, 68.040], ["M9", 71.280, 73.373], ["M9", 157.680, 62.707], ["M9", 157.680, 68.040], ["M9", 157.680, 73.373], ["M9", 244.080, 62.707], ["M9", 244.080, 68.040], ["M9", 244.080, 73.373], ["M9", 330.480, 62.707], ["M9", 330.480, 68.040], ["M9", 330.480, 73.373], ["M9", 416.880, 62.707], ["M9", 416.880, 68.040], ["M9", 416.880, 73.373], ["M9", 503.280, 62.707], ["M9", 503.280, 68.040], ["M9", 503.280, 73.373], ["M9", 589.680, 62.707], ["M9", 589.680, 68.040], ["M9", 589.680, 73.373], ["M9", 28.080, 105.907], ["M9", 28.080, 111.240], ["M9", 28.080, 116.573], ["M9", 114.480, 105.907], ["M9", 114.480, 111.240], ["M9", 114.480, 116.573], ["M9", 200.880, 105.907], ["M9", 200.880, 111.240], ["M9", 200.880, 116.573], ["M9", 287.280, 105.907], ["M9", 287.280, 111.240], ["M9", 287.280, 116.573], ["M9", 373.680, 105.907], ["M9", 373.680, 111.240], ["M9", 373.680, 116.573], ["M9", 460.080, 105.907], ["M9", 460.080, 111.240], ["M9", 460.080, 116.573], ["M9", 546.480, 105.907], ["M9", 546.480, 111.240], ["M9", 546.480, 116.573], ["M9", 71.280, 149.107], ["M9", 71.280, 154.440], ["M9", 71.280, 159.773], ["M9", 157.680, 149.107], ["M9", 157.680, 154.440], ["M9", 157.680, 159.773], ["M9", 244.080, 149.107], ["M9", 244.080, 154.440], ["M9", 244.080, 159.773], ["M9", 330.480, 149.107], ["M9", 330.480, 154.440], ["M9", 330.480, 159.773], ["M9", 416.880, 149.107], ["M9", 416.880, 154.440], ["M9", 416.880, 159.773], ["M9", 503.280, 149.107], ["M9", 503.280, 154.440], ["M9", 503.280, 159.773], ["M9", 589.680, 149.107], ["M9", 589.680, 154.440], ["M9", 589.680, 159.773], ["M9", 28.080, 192.307], ["M9", 28.080, 197.640], ["M9", 28.080, 202.973], ["M9", 114.480, 192.307], ["M9", 114.480, 197.640], ["M9", 114.480, 202.973], ["M9", 200.880, 192.307], ["M9", 200.880, 197.640], ["M9", 200.880, 202.973], ["M9", 287.280, 192.307], ["M9", 287.280, 197.640], ["M9", 287.280, 202.973], ["M9", 373.680, 192.307], ["M9", 373.680, 197.640], ["M9", 373.680, 202.973], ["M9", 460.080, 192.307], ["M9", 460.080, 197.640], ["M9", 460.080, 202.973], ["M9", 546.480, 192.307], ["M9", 546.480, 197.640], ["M9", 546.480, 202.973], ["M9", 71.280, 235.507], ["M9", 71.280, 240.840], ["M9", 71.280, 246.173], ["M9", 157.680, 235.507], ["M9", 157.680, 240.840], ["M9", 157.680, 246.173], ["M9", 244.080, 235.507], ["M9", 244.080, 240.840], ["M9", 244.080, 246.173], ["M9", 330.480, 235.507], ["M9", 330.480, 240.840], ["M9", 330.480, 246.173], ["M9", 416.880, 235.507], ["M9", 416.880, 240.840], ["M9", 416.880, 246.173], ["M9", 503.280, 235.507], ["M9", 503.280, 240.840], ["M9", 503.280, 246.173], ["M9", 589.680, 235.507], ["M9", 589.680, 240.840], ["M9", 589.680, 246.173], ["M9", 28.080, 278.707], ["M9", 28.080, 284.040], ["M9", 28.080, 289.373], ["M9", 114.480, 278.707], ["M9", 114.480, 284.040], ["M9", 114.480, 289.373], ["M9", 200.880, 278.707], ["M9", 200.880, 284.040], ["M9", 200.880, 289.373], ["M9", 287.280, 278.707], ["M9", 287.280, 284.040], ["M9", 287.280, 289.373], ["M9", 373.680, 278.707], ["M9", 373.680, 284.040], ["M9", 373.680, 289.373], ["M9", 460.080, 278.707], ["M9", 460.080, 284.040], ["M9", 460.080, 289.373], ["M9", 546.480, 278.707], ["M9", 546.480, 284.040], ["M9", 546.480, 289.373]]
sources.VSS = [["M9", 74.480, 19.507], ["M9", 74.480, 24.840], ["M9", 74.480, 30.173], ["M9", 160.880, 19.507], ["M9", 160.880, 24.840], ["M9", 160.880, 30.173], ["M9", 247.280, 19.507], ["M9", 247.280, 24.840], ["M9", 247.280, 30.173], ["M9", 333.680, 19.507], ["M9", 333.680, 24.840], ["M9", 333.680, 30.173], ["M9", 420.080, 19.507], ["M9", 420.080, 24.840], ["M9", 420.080, 30.173], ["M9", 506.480, 19.507], ["M9", 506.480, 24.840], ["M9", 506.480, 30.173], ["M9", 592.880, 19.507], ["M9", 592.880, 24.840], ["M9", 592.880, 30.173], ["M9", 31.280, 62.707], ["M9", 31.280, 68.040], ["M9", 31.280, 73.373], ["M9", 117.680, 62.707], ["M9", 117.680, 68.040], ["M9", 117.680, 73.373], ["M9", 204.080, 62.707], ["M9", 204.080, 68.040], ["M9", 204.080, 73.373], ["M9", 290.480, 62.707], ["M9", 290.480, 68.040], ["M9", 290.480, 73.373], ["M9", 376.880, 62.707], ["M9", 376.880, 68.040], ["M9", 376.880, 73.373], ["M9", 463.280, 62.707], ["M9", 463.280, 68.040], ["M9", 463.280, 73.373], ["M9", 549.680, 62.707], ["M9", 549.680, 68.040], ["M9", 549.680, 73.373], ["M9", 74.480, 105.907], ["M9", 74.480, 111.240], ["M9", 74.480, 116.573], ["M9", 160.880, 105.907], ["M9", 160.880, 111.240], ["M9", 160.880, 116.573], ["M9", 247.280, 105.907], ["M9", 247.280, 111.240], ["M9", 247.280, 116.573], ["M9", 333.680, 105.907], ["M9", 333.680, 111.240], ["M9", 333.680, 116.573], ["M9", 420.080, 105.907], ["M9", 420.080, 111.240], ["M9", 420.080, 116.573], ["M9", 506.480, 105.907], ["M9", 506.480, 111.240], ["M9", 506.480, 116.573], ["M9", 592.880, 105.907], ["M9", 592.880, 111.240], ["M9", 592.880, 116.573], ["M9", 31.280, 149.107], ["M9", 31.280, 154.440], ["M9", 31.280, 159.773], ["M9", 117.680, 149.107], ["M9", 117.680, 154.440], ["M9", 117.680, 159.773], ["M9", 204.080, 149.107], ["M9", 204.080, 154.440], ["M9", 204.080, 159.773], ["M9", 290.480, 149.107], ["M9", 290.480, 154.440], ["M9", 290.480, 159.773], ["M9", 376.880, 149.107], ["M9", 376.880, 154.440], ["M9", 376.880, 159.773], ["M9", 463.280, 149.107], ["M9", 463.280, 154.440], ["M9", 463.280, 159.773], ["M9", 549.680, 149.107], ["M9", 549.680, 154.440], ["M9", 549.680, 159.773], ["M9", 74.480, 192.307], ["M9", 74.480, 197.640], ["M9", 74.480, 202.973], ["M9", 160.880, 192.307], ["M9", 160.880, 197.640], ["M9", 160.880, 202.973], ["M9", 247.280, 192.307], ["M9", 247.280, 197.640], ["M9", 247.280, 202.973], ["M9", 333.680, 192.307], ["M9", 333.680, 197.640], ["M9", 333.680, 202.973], ["M9", 420.080, 192.307], ["M9", 420.080, 197.640], ["M9", 420.080, 202.973], ["M9", 506.480, 192.307], ["M9", 506.480, 197.640], ["M9", 506.480, 202.973], ["M9", 592.880, 192.307], ["M9", 592.880, 197.640], ["M9", 592.880, 202.973], ["M9", 31.280, 235.507], ["M9", 31.280, 240.840], ["M9", 31.280, 246.173], ["M9", 117.680, 235.507], ["M9", 117.680, 240.840], ["M9", 117.680, 246.173], ["M9", 204.080, 235.507], ["M9", 204.080, 240.840], ["M9", 204.080, 246.173], ["M9", 290.480, 235.507], ["M9", 290.480, 240.840], ["M9", 290.480, 246.173], ["M9", 376.880, 235.507], ["M9", 376.880, 240.840], ["M9", 376.880, 246.173], ["M9", 463.280, 235.507], ["M9", 463.280, 240.840], ["M9", 463.280, 246.173], ["M9", 549.680, 235.507], ["M9", 549.680, 240.840], ["M9", 549.680, 246.173], ["M9", 74.480, 278.707], ["M9", 74.480, 284.040], ["M9", 74.480, 289.373], ["M9", 160.880, 278.707], ["M9", 160.880, 284.040], ["M9", 160.880, 289.373], ["M9", 247.280, 278.707], ["M9", 247.280, 284.040], ["M9", 247.280, 289.373], ["M9", 333.680, 278.707], ["M9", 333.680, 284.040], ["M9", 333.680, 289.373], ["M9", 420.080, 278.707], ["M9", 420.080, 284.040], ["M9", 420.080, 289.373], ["M9", 506.480, 278.707], ["M9", 506.480, 284.040], ["M9", 506.480, 289.373], ["M9", 592.880, 278.707], ["M9", 592.880, 284.040], ["M9", 592.880, 289.373]]
