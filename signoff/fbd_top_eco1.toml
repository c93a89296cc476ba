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
# begin: written by eco/frozen_except.py from build/fbd_top_eco1/reports (trial X7); do not edit by hand
except = [
    # Clock tree: the new register flops, count flops and clock gate, and the buffers under the gate
    "u_ingress.idle_count[13]$_DFFE_PN0P_",
    "u_ingress.idle_count[14]$_DFFE_PN0P_",
    "u_ingress.idle_count[15]$_DFFE_PN0P_",
    "u_ingress.idle_count[16]$_DFFE_PN0P_",
    "u_ingress.idle_count[17]$_DFFE_PN0P_",
    "u_ingress.idle_count[18]$_DFFE_PN0P_",
    "u_ingress.idle_count[19]$_DFFE_PN0P_",
    "u_ingress.idle_reached$_DFF_PN0_",
    "u_regs.idle_close[0]$_DFF_PN0_",
    "u_regs.idle_close[10]$_DFF_PN0_",
    "u_regs.idle_close[11]$_DFF_PN0_",
    "u_regs.idle_close[12]$_DFF_PN1_",
    "u_regs.idle_close[13]$_DFF_PN0_",
    "u_regs.idle_close[14]$_DFF_PN0_",
    "u_regs.idle_close[15]$_DFF_PN0_",
    "u_regs.idle_close[16]$_DFF_PN0_",
    "u_regs.idle_close[17]$_DFF_PN0_",
    "u_regs.idle_close[18]$_DFF_PN0_",
    "u_regs.idle_close[19]$_DFF_PN0_",
    "u_regs.idle_close[1]$_DFF_PN0_",
    "u_regs.idle_close[2]$_DFF_PN0_",
    "u_regs.idle_close[3]$_DFF_PN0_",
    "u_regs.idle_close[4]$_DFF_PN0_",
    "u_regs.idle_close[5]$_DFF_PN0_",
    "u_regs.idle_close[6]$_DFF_PN0_",
    "u_regs.idle_close[7]$_DFF_PN1_",
    "u_regs.idle_close[8]$_DFF_PN0_",
    "u_regs.idle_close[9]$_DFF_PN0_",
    "u_regs.u_gate_idle_close.u_cell",
    "u_regs.u_gate_idle_close.u_cell_clock_buffer_0",
    "u_regs.u_gate_idle_close.u_cell_clock_buffer_1",
    "u_regs.u_gate_idle_close.u_cell_clock_buffer_2",
    # Placement: released cells that drive nothing once the change is in, with their antenna diodes
    "_14040_",
    "_14041_",
    "_14042_",
    "_14044_",
    "_14045_",
    "_14046_",
    "_14049_",
    "_14050_",
    "_14051_",
    "_14055_",
    "_14056_",
    "_14062_",
    "_14068_",
    "_14070_",
    "_14071_",
    "_14076_",
    "_14080_",
    "_14085_",
    "_14086_",
    "_14097_",
    "_14101_",
    "_14109_",
    "_14117_",
    "_14118_",
    "_14119_",
    "_14120_",
    "_14123_",
    "_14124_",
    "_14125_",
    "_14126_",
    "_14127_",
    "_14128_",
    "_14130_",
    "_14133_",
    "_14134_",
    "_14135_",
    "_14136_",
    "_14137_",
    "_14138_",
    "_14144_",
    "_14145_",
    "_14146_",
    "_14147_",
    "_14149_",
    "_14150_",
    "_14151_",
    "_14153_",
    "_14154_",
    "_14156_",
    "_14157_",
    "_14158_",
    "_14159_",
    "_14162_",
    "_14163_",
    "_14164_",
    "_14165_",
    "_14166_",
    "_14167_",
    "_14168_",
    "_14169_",
    "_14170_",
    "_14171_",
    "_14172_",
    "_14173_",
    "_14174_",
    "_14175_",
    "_14176_",
    "_14177_",
    "_14178_",
    "_14182_",
    "_14183_",
    "_14184_",
    "_14185_",
    "_14186_",
    "_14187_",
    "_14189_",
    "_14191_",
    "_14192_",
    "_14193_",
    "_14194_",
    "_14199_",
    "_14200_",
    "_14201_",
    "_14202_",
    "_14204_",
    "_14205_",
    "_14206_",
    "_14207_",
    "_14208_",
    "_14209_",
    "_14210_",
    "_14211_",
    "_14212_",
    "_14216_",
    "_14217_",
    "_14218_",
    "_14220_",
    "_14221_",
    "_14222_",
    "_14223_",
    "_14224_",
    "_14225_",
    "_14227_",
    "_14228_",
    "_14229_",
    "_14231_",
    "_14232_",
    "_14233_",
    "_14234_",
    "_14235_",
    "_14236_",
    "_14237_",
    "_14238_",
    "_14240_",
    "_14241_",
    "_14243_",
    "_14244_",
    "_14245_",
    "_14246_",
    "_14247_",
    "_14248_",
    "_14249_",
    "_14250_",
    "_14251_",
    "_14252_",
    "_14253_",
    "_14254_",
    "_14255_",
    "_14256_",
    "_14257_",
    "_14262_",
    "_14264_",
    "_14266_",
    "_14267_",
    "_14268_",
    "_14269_",
    "_14270_",
    "_14271_",
    "_14272_",
    "_14273_",
    "_14274_",
    "_14275_",
    "_14276_",
    "_14280_",
    "_14281_",
    "_14282_",
    "_14283_",
    "_14284_",
    "_14285_",
    "_14286_",
    "_14287_",
    "_14288_",
    "_14290_",
    "_14291_",
    "_14292_",
    "_14293_",
    "_14294_",
    "_14296_",
    "_14297_",
    "_14298_",
    "_14303_",
    "_14304_",
    "_14306_",
    "_14307_",
    "_14308_",
    "_14309_",
    "_14310_",
    "_14311_",
    "_14312_",
    "_14313_",
    "_14315_",
    "_14316_",
    "_14317_",
    "_14318_",
    "_14319_",
    "_14320_",
    "_14321_",
    "_14322_",
    "_14323_",
    "_14324_",
    "_14327_",
    "_14328_",
    "_14329_",
    "_14330_",
    "_14336_",
    "_14337_",
    "_14338_",
    "_14340_",
    "_14341_",
    "_14342_",
    "_14345_",
    "_14346_",
    "_14349_",
    "_14350_",
    "_14351_",
    "_14352_",
    "_14353_",
    "_14354_",
    "_14356_",
    "_14357_",
    "_14358_",
    "_14359_",
    "_14360_",
    "_14361_",
    "_14365_",
    "_14366_",
    "_14367_",
    "_14368_",
    "_14369_",
    "_14370_",
    "_14371_",
    "_14372_",
    "_14373_",
    "_14374_",
    "_14376_",
    "_14377_",
    "_14378_",
    "_14379_",
    "_14380_",
    "_14381_",
    "_14382_",
    "_14383_",
    "_14384_",
    "_14385_",
    "_14387_",
    "_14388_",
    "_14389_",
    "_14390_",
    "_14391_",
    "_23466_",
    "_23467_",
    "_23708_",
    "_23871_",
    "_23969_",
    "_23971_",
    "_23972_",
    "_23973_",
    "_23998_",
    "_24432_",
    "_24433_",
    "_24434_",
    "_24435_",
    "_24437_",
    "_24438_",
    "_24439_",
    "_24440_",
    "_24442_",
    "_24443_",
    "_24444_",
    "_24445_",
    "_24446_",
    "_24447_",
    "_24448_",
    "_24449_",
    "_24453_",
    "_24454_",
    "_24456_",
    "_24457_",
    "_24458_",
    "_24459_",
    "_24460_",
    "_24771_",
    "_24773_",
    "_24775_",
    "_25100_",
    "place10033",
    "place10106",
    "place10110",
    "place10228",
    "place10272",
    "place11058",
    "place8509",
    "place8593",
    "place8594",
    "place8595",
    "place8596",
    "place8597",
    "place8598",
    "place8599",
    "place8707",
    "place8708",
    "place8709",
    "place8710",
    "place8711",
    "place8712",
    "place8713",
    "place8714",
    "place8715",
    "place8973",
    "place8974",
    "place8975",
    "place8976",
    "place9255",
    "place9312",
    "place9313",
    "place9314",
    "place9316",
    "place9320",
    "place9322",
    "place9328",
    "place9370",
]
# end: written by eco/frozen_except.py
reason = "release 1.1 changes the top's netlist in place: the new register, count flops and clock gate join the clock tree, and the released cells that drive nothing once the change is in are removed"

# No released cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Added cells stay within the region's own size
# 519 region cells, 29 new registers, one buffer for each of the 432 region inputs and 3 clock-tree buffers
# make 983; a tenth more leaves room for repair buffers and antenna diodes (run record of the ECO trials).
[[goal]]
figure = "cells_added"
max = 1081
