# Bianca-FBD top, release 1.1 ECO: sign-off configuration

include = "signoff/fbd_top.limits.toml"
design = "build/eco1/design.signoff.json"

# The die is 9.8 mm2, so the decks and the flat extraction need longer than the default time-outs.
patience = 4

# Folder of the partition's views, which -D part_views=FOLDER replaces
[vars]
part_views = "build/fbd_part"

# The patched top's netlist, and the layout of the ECO stage on the released top
[files]
synth = "build/eco1/fbd_top/1_synth.v"
odb = "build/fbd_top_eco1/6_final.odb"
gds = "build/fbd_top_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "fbd_part"
lef = "$part_views/fbd_part.lef"
gds = "build/fbd_part/6_final.gds"
lib = { slow = "$part_views/fbd_part_slow.lib", fast = "$part_views/fbd_part_fast.lib", typical = "$part_views/fbd_part_typ.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the flow after synthesis, and the RTL ties the scan outputs low"

# Inputs that the AHB-Lite slave does not need
[[allow]]
what = "unread_input"
names = ["cfg_haddr[0]", "cfg_haddr[1]", "cfg_htrans[0]"]
reason = "Only 32-bit transfers are served, and AHB-Lite aligns them to a word, so the two low address bits are always 0. NONSEQ and SEQ transfers are served alike, so only the high bit of the transfer type is read."

# Handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_rst_core.stage2"]
reason = "request, acknowledge and the released core reset pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_address", "u_cdc.held_write", "u_cdc.held_wdata", "u_cdc.held_rdata"]
reason = "held words stay still while the far side captures them on its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin reaches only its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode passes each reset pin straight to its flops while the tester holds it"

# Scan ports, idle in the functional mode, with 1 ns of wire to the partitions' own scan budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Supply taps where the chip grid lands: three a rail on the north edge and two on the south edge
[power]
sources.VDD = [["TopMetal2", 783.32, 2134.70], ["TopMetal2", 2295.32, 2134.70], ["TopMetal2", 3807.32, 2134.70], ["TopMetal2", 1161.32, 1.00], ["TopMetal2", 3429.32, 1.00]]
sources.VSS = [["TopMetal2", 745.52, 2134.70], ["TopMetal2", 2333.12, 2134.70], ["TopMetal2", 3845.12, 2134.70], ["TopMetal2", 1123.52, 1.00], ["TopMetal2", 3467.12, 1.00]]

# The released top, kept but for the change
[frozen]
start = "build/fbd_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# begin: written by eco/frozen_except.py
except = []
# end: written by eco/frozen_except.py
reason = "release 1.1 changes the top's netlist in place: the new register, count flops and clock gate join the clock tree, and the released cells that drive nothing once the change is in are removed"

# No released cell moves
[[goal]]
figure = "cells_moved"
max = 0
