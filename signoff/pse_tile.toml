include = "signoff/pse_tile.limits.toml"
design = "design.json"
patience = 4

# A saved copy of a routed top can be judged with -D tile_build=FOLDER.
[vars]
tile_build = "build/pse_tile"

[files]
synth = "$tile_build/1_synth.v"
odb = "$tile_build/6_final.odb"
gds = "$tile_build/6_final.gds"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), as the interface note's port table says, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and bits [1:0] of a byte address are ignored, as the interface note's register section says"

[[macro]]
name = "pse_engine"
lef = "build/pse_engine/pse_engine.lef"
gds = "build/pse_engine/6_final.gds"
lib = { slow = "build/pse_engine/pse_engine_SS.lib", typical = "build/pse_engine/pse_engine_TT.lib", fast = "build/pse_engine/pse_engine_FF.lib" }

[[macro]]
name = "pse_table"
lef = "build/pse_table/pse_table.lef"
gds = "build/pse_table/6_final.gds"
lib = { slow = "build/pse_table/pse_table_SS.lib", typical = "build/pse_table/pse_table_TT.lib", fast = "build/pse_table/pse_table_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The grid stage writes these feed points to build/pse_tile/power_sources.toml,
# and the stage fails unless the lines here are the same.
[power]
sources.VDD = [["M9", 32.160, 32.160], ["M9", 72.160, 32.160], ["M9", 112.160, 32.160], ["M9", 152.160, 32.160], ["M9", 192.160, 32.160], ["M9", 232.160, 32.160], ["M9", 272.160, 32.160], ["M9", 312.160, 32.160], ["M9", 352.160, 32.160], ["M9", 392.160, 32.160], ["M9", 432.160, 32.160], ["M9", 32.160, 72.160], ["M9", 72.160, 72.160], ["M9", 112.160, 72.160], ["M9", 152.160, 72.160], ["M9", 192.160, 72.160], ["M9", 232.160, 72.160], ["M9", 272.160, 72.160], ["M9", 312.160, 72.160], ["M9", 352.160, 72.160], ["M9", 392.160, 72.160], ["M9", 432.160, 72.160], ["M9", 32.160, 112.160], ["M9", 72.160, 112.160], ["M9", 112.160, 112.160], ["M9", 152.160, 112.160], ["M9", 192.160, 112.160], ["M9", 232.160, 112.160], ["M9", 272.160, 112.160], ["M9", 312.160, 112.160], ["M9", 352.160, 112.160], ["M9", 392.160, 112.160], ["M9", 432.160, 112.160], ["M9", 32.160, 152.160], ["M9", 72.160, 152.160], ["M9", 112.160, 152.160], ["M9", 152.160, 152.160], ["M9", 192.160, 152.160], ["M9", 232.160, 152.160], ["M9", 272.160, 152.160], ["M9", 312.160, 152.160], ["M9", 352.160, 152.160], ["M9", 392.160, 152.160], ["M9", 432.160, 152.160], ["M9", 32.160, 192.160], ["M9", 72.160, 192.160], ["M9", 112.160, 192.160], ["M9", 152.160, 192.160], ["M9", 192.160, 192.160], ["M9", 32.160, 232.160], ["M9", 72.160, 232.160], ["M9", 112.160, 232.160], ["M9", 152.160, 232.160], ["M9", 192.160, 232.160], ["M9", 32.160, 272.160], ["M9", 72.160, 272.160], ["M9", 112.160, 272.160], ["M9", 152.160, 272.160], ["M9", 192.160, 272.160], ["M9", 32.160, 312.160], ["M9", 72.160, 312.160], ["M9", 112.160, 312.160], ["M9", 152.160, 312.160], ["M9", 192.160, 312.160]]
sources.VSS = [["M9", 12.160, 12.160], ["M9", 52.160, 12.160], ["M9", 92.160, 12.160], ["M9", 132.160, 12.160], ["M9", 172.160, 12.160], ["M9", 212.160, 12.160], ["M9", 252.160, 12.160], ["M9", 292.160, 12.160], ["M9", 332.160, 12.160], ["M9", 372.160, 12.160], ["M9", 412.160, 12.160], ["M9", 12.160, 52.160], ["M9", 52.160, 52.160], ["M9", 92.160, 52.160], ["M9", 132.160, 52.160], ["M9", 172.160, 52.160], ["M9", 212.160, 52.160], ["M9", 252.160, 52.160], ["M9", 292.160, 52.160], ["M9", 332.160, 52.160], ["M9", 372.160, 52.160], ["M9", 412.160, 52.160], ["M9", 12.160, 92.160], ["M9", 52.160, 92.160], ["M9", 92.160, 92.160], ["M9", 132.160, 92.160], ["M9", 172.160, 92.160], ["M9", 212.160, 92.160], ["M9", 252.160, 92.160], ["M9", 292.160, 92.160], ["M9", 332.160, 92.160], ["M9", 372.160, 92.160], ["M9", 412.160, 92.160], ["M9", 12.160, 132.160], ["M9", 52.160, 132.160], ["M9", 92.160, 132.160], ["M9", 132.160, 132.160], ["M9", 172.160, 132.160], ["M9", 212.160, 132.160], ["M9", 252.160, 132.160], ["M9", 292.160, 132.160], ["M9", 332.160, 132.160], ["M9", 372.160, 132.160], ["M9", 412.160, 132.160], ["M9", 12.160, 172.160], ["M9", 52.160, 172.160], ["M9", 92.160, 172.160], ["M9", 132.160, 172.160], ["M9", 172.160, 172.160], ["M9", 212.160, 172.160], ["M9", 12.160, 212.160], ["M9", 52.160, 212.160], ["M9", 92.160, 212.160], ["M9", 132.160, 212.160], ["M9", 172.160, 212.160], ["M9", 212.160, 212.160], ["M9", 12.160, 252.160], ["M9", 52.160, 252.160], ["M9", 92.160, 252.160], ["M9", 132.160, 252.160], ["M9", 172.160, 252.160], ["M9", 212.160, 252.160], ["M9", 12.160, 292.160], ["M9", 52.160, 292.160], ["M9", 92.160, 292.160], ["M9", 132.160, 292.160], ["M9", 172.160, 292.160], ["M9", 212.160, 292.160]]

[[mode]]
name = "func"
sdc = ["flow/sdc/pse_tile.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/pse_tile.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-stage synchronizer in their own domain"

# In func, scan_en holds every scan flop on D, so nothing that the scan ports drive into a partition's chain is ever
# captured. The SDC makes those paths false in func and times them in scan_shift.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine*.scan_in", "u_table.scan_in"]
modes = ["func"]
reason = "chain inputs of the partitions, which scan_en = 0 keeps from every capture in func; timed in scan_shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
