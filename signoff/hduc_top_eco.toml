include = "signoff/hduc_top.limits.toml"
design = "designs/hduc_top.json"


# Kit update: the updated Liberty and extraction rules of each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/rcx_slow_1p08V_125C.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/rcx_typ_1p20V_25C.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/rcx_fast_1p32V_m40C.rules"

# The ECO holds the signed-off layout: only buffers and sizes change, and no standing cell moves
[frozen]
start = "build/hduc_top/final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]

[files]
synth = "build/hduc_top/synth.v"
def = "build/eco/hduc_top/final.def"
gds = "build/eco/hduc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hduc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hduc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "hduc_antenna"
lef = "build/eco/hduc_antenna/abstract/hduc_antenna.lef"
report = "build/signoff/hduc_antenna_eco/report.json"
gds = "build/eco/hduc_antenna/final.gds"
lib = { slow = "build/eco/hduc_antenna/abstract/hduc_antenna_slow.lib", typical = "build/eco/hduc_antenna/abstract/hduc_antenna_typ.lib", fast = "build/eco/hduc_antenna/abstract/hduc_antenna_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# Crossings between the core and ring clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_ring_node.ack", "u_write_fifo.read_gray", "u_write_fifo.done_gray", "u_write_fifo.write_gray"]
reason = "the snapshot handshake's request and acknowledge, and the write FIFO's Gray-coded pointers, each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_ring_reset.first", "u_ring_reset.second"]
modes = ["func"]
reason = "each asynchronous reset pin is asserted at once and released through its own domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second", "u_ring_reset.second"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that either reset clears both ends of the write FIFO and the snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_hold"]
to = ["u_ring_node.word_held"]
reason = "the snapshot words are held while the request is up, and the ring node takes them only after its synchronized copy of that request"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.entry"]
to = ["u_regs.execute_addr", "u_regs.execute_data"]
reason = "a FIFO entry is read only once the synchronized Gray write pointer shows it written"

# Supply feed points of the chip
# TopMetal2 belongs to the chip, whose straps run east and west with one VDD and one VSS strap every 151.2 um (two TopMetal1 pitches), VDD from y = 75.6 um and VSS from y = 151.2 um. Each feeds the top's TopMetal1 straps of its net where they cross, so every crossing is a source.
[power]
# Partition power: begin of the block that scripts/gen_macro_power.py writes
# Generated from the power_mw figure of build/signoff/hduc_antenna_eco/report.json, the partition's own sign-off
# at its workload, since its timing views carry no power. Run make macro-power-eco after that sign-off.
macro_mw.hduc_antenna = 20.09
# Partition power: end of the generated block
# Feed points: begin of the block that scripts/gen_power_sources.py writes
# Generated from the TopMetal1 straps of build/hduc_top/final.def and an assumed chip TopMetal2 grid: straps east to
# west, one VDD and one VSS every 151.2 um, VDD from y = 75.6 um and VSS from y = 151.2 um. Each crossing
# with a TopMetal1 strap of the same net is a source. Run make power-sources after a grid change.
sources.VDD = [
    ["TopMetal1", 28.48, 75.6], ["TopMetal1", 104.08, 75.6], ["TopMetal1", 179.68, 75.6], ["TopMetal1", 255.28, 75.6], ["TopMetal1", 330.88, 75.6], ["TopMetal1", 406.48, 75.6], ["TopMetal1", 482.08, 75.6], ["TopMetal1", 557.68, 75.6], ["TopMetal1", 633.28, 75.6], ["TopMetal1", 708.88, 75.6], ["TopMetal1", 784.48, 75.6], ["TopMetal1", 860.08, 75.6], ["TopMetal1", 935.68, 75.6], ["TopMetal1", 1011.28, 75.6], ["TopMetal1", 1086.88, 75.6], ["TopMetal1", 1162.48, 75.6], ["TopMetal1", 1238.08, 75.6], ["TopMetal1", 1313.68, 75.6], ["TopMetal1", 1389.28, 75.6], ["TopMetal1", 1464.88, 75.6], ["TopMetal1", 1540.48, 75.6], ["TopMetal1", 1616.08, 75.6], ["TopMetal1", 1691.68, 75.6], ["TopMetal1", 1767.28, 75.6], ["TopMetal1", 1842.88, 75.6], ["TopMetal1", 1918.48, 75.6], ["TopMetal1", 1994.08, 75.6], ["TopMetal1", 2069.68, 75.6], ["TopMetal1", 2145.28, 75.6], ["TopMetal1", 2220.88, 75.6], ["TopMetal1", 2296.48, 75.6], ["TopMetal1", 2372.08, 75.6], ["TopMetal1", 2447.68, 75.6], ["TopMetal1", 2523.28, 75.6], ["TopMetal1", 2598.88, 75.6], ["TopMetal1", 2674.48, 75.6], ["TopMetal1", 2750.08, 75.6], ["TopMetal1", 2825.68, 75.6], ["TopMetal1", 2901.28, 75.6], ["TopMetal1", 2976.88, 75.6], ["TopMetal1", 3052.48, 75.6], ["TopMetal1", 3128.08, 75.6], ["TopMetal1", 3203.68, 75.6], ["TopMetal1", 3279.28, 75.6], ["TopMetal1", 3354.88, 75.6], ["TopMetal1", 3430.48, 75.6], ["TopMetal1", 3506.08, 75.6], ["TopMetal1", 3581.68, 75.6],
    ["TopMetal1", 28.48, 226.8], ["TopMetal1", 104.08, 226.8], ["TopMetal1", 179.68, 226.8], ["TopMetal1", 255.28, 226.8], ["TopMetal1", 330.88, 226.8], ["TopMetal1", 406.48, 226.8], ["TopMetal1", 482.08, 226.8], ["TopMetal1", 557.68, 226.8], ["TopMetal1", 633.28, 226.8], ["TopMetal1", 708.88, 226.8], ["TopMetal1", 784.48, 226.8], ["TopMetal1", 860.08, 226.8], ["TopMetal1", 935.68, 226.8], ["TopMetal1", 1011.28, 226.8], ["TopMetal1", 1086.88, 226.8], ["TopMetal1", 1162.48, 226.8], ["TopMetal1", 1238.08, 226.8], ["TopMetal1", 1313.68, 226.8], ["TopMetal1", 1389.28, 226.8], ["TopMetal1", 1464.88, 226.8], ["TopMetal1", 1540.48, 226.8], ["TopMetal1", 1616.08, 226.8], ["TopMetal1", 1691.68, 226.8], ["TopMetal1", 1767.28, 226.8], ["TopMetal1", 1842.88, 226.8], ["TopMetal1", 1918.48, 226.8], ["TopMetal1", 1994.08, 226.8], ["TopMetal1", 2069.68, 226.8], ["TopMetal1", 2145.28, 226.8], ["TopMetal1", 2220.88, 226.8], ["TopMetal1", 2296.48, 226.8], ["TopMetal1", 2372.08, 226.8], ["TopMetal1", 2447.68, 226.8], ["TopMetal1", 2523.28, 226.8], ["TopMetal1", 2598.88, 226.8], ["TopMetal1", 2674.48, 226.8], ["TopMetal1", 2750.08, 226.8], ["TopMetal1", 2825.68, 226.8], ["TopMetal1", 2901.28, 226.8], ["TopMetal1", 2976.88, 226.8], ["TopMetal1", 3052.48, 226.8], ["TopMetal1", 3128.08, 226.8], ["TopMetal1", 3203.68, 226.8], ["TopMetal1", 3279.28, 226.8], ["TopMetal1", 3354.88, 226.8], ["TopMetal1", 3430.48, 226.8], ["TopMetal1", 3506.08, 226.8], ["TopMetal1", 3581.68, 226.8],
    ["TopMetal1", 28.48, 378.0], ["TopMetal1", 104.08, 378.0], ["TopMetal1", 179.68, 378.0], ["TopMetal1", 255.28, 378.0], ["TopMetal1", 330.88, 378.0], ["TopMetal1", 406.48, 378.0], ["TopMetal1", 482.08, 378.0], ["TopMetal1", 557.68, 378.0], ["TopMetal1", 633.28, 378.0], ["TopMetal1", 708.88, 378.0], ["TopMetal1", 784.48, 378.0], ["TopMetal1", 860.08, 378.0], ["TopMetal1", 935.68, 378.0], ["TopMetal1", 1011.28, 378.0], ["TopMetal1", 1086.88, 378.0], ["TopMetal1", 1162.48, 378.0], ["TopMetal1", 1238.08, 378.0], ["TopMetal1", 1313.68, 378.0], ["TopMetal1", 1389.28, 378.0], ["TopMetal1", 1464.88, 378.0], ["TopMetal1", 1540.48, 378.0], ["TopMetal1", 1616.08, 378.0], ["TopMetal1", 1691.68, 378.0], ["TopMetal1", 1767.28, 378.0], ["TopMetal1", 1842.88, 378.0], ["TopMetal1", 1918.48, 378.0], ["TopMetal1", 1994.08, 378.0], ["TopMetal1", 2069.68, 378.0], ["TopMetal1", 2145.28, 378.0], ["TopMetal1", 2220.88, 378.0], ["TopMetal1", 2296.48, 378.0], ["TopMetal1", 2372.08, 378.0], ["TopMetal1", 2447.68, 378.0], ["TopMetal1", 2523.28, 378.0], ["TopMetal1", 2598.88, 378.0], ["TopMetal1", 2674.48, 378.0], ["TopMetal1", 2750.08, 378.0], ["TopMetal1", 2825.68, 378.0], ["TopMetal1", 2901.28, 378.0], ["TopMetal1", 2976.88, 378.0], ["TopMetal1", 3052.48, 378.0], ["TopMetal1", 3128.08, 378.0], ["TopMetal1", 3203.68, 378.0], ["TopMetal1", 3279.28, 378.0], ["TopMetal1", 3354.88, 378.0], ["TopMetal1", 3430.48, 378.0], ["TopMetal1", 3506.08, 378.0], ["TopMetal1", 3581.68, 378.0],
    ["TopMetal1", 28.48, 529.2], ["TopMetal1", 104.08, 529.2], ["TopMetal1", 179.68, 529.2], ["TopMetal1", 255.28, 529.2], ["TopMetal1", 330.88, 529.2], ["TopMetal1", 406.48, 529.2], ["TopMetal1", 482.08, 529.2], ["TopMetal1", 557.68, 529.2], ["TopMetal1", 633.28, 529.2], ["TopMetal1", 708.88, 529.2], ["TopMetal1", 784.48, 529.2], ["TopMetal1", 860.08, 529.2], ["TopMetal1", 935.68, 529.2], ["TopMetal1", 1011.28, 529.2], ["TopMetal1", 1086.88, 529.2], ["TopMetal1", 1162.48, 529.2], ["TopMetal1", 1238.08, 529.2], ["TopMetal1", 1313.68, 529.2], ["TopMetal1", 1389.28, 529.2], ["TopMetal1", 1464.88, 529.2], ["TopMetal1", 1540.48, 529.2], ["TopMetal1", 1616.08, 529.2], ["TopMetal1", 1691.68, 529.2], ["TopMetal1", 1767.28, 529.2], ["TopMetal1", 1842.88, 529.2], ["TopMetal1", 1918.48, 529.2], ["TopMetal1", 1994.08, 529.2], ["TopMetal1", 2069.68, 529.2], ["TopMetal1", 2145.28, 529.2], ["TopMetal1", 2220.88, 529.2], ["TopMetal1", 2296.48, 529.2], ["TopMetal1", 2372.08, 529.2], ["TopMetal1", 2447.68, 529.2], ["TopMetal1", 2523.28, 529.2], ["TopMetal1", 2598.88, 529.2], ["TopMetal1", 2674.48, 529.2], ["TopMetal1", 2750.08, 529.2], ["TopMetal1", 2825.68, 529.2], ["TopMetal1", 2901.28, 529.2], ["TopMetal1", 2976.88, 529.2], ["TopMetal1", 3052.48, 529.2], ["TopMetal1", 3128.08, 529.2], ["TopMetal1", 3203.68, 529.2], ["TopMetal1", 3279.28, 529.2], ["TopMetal1", 3354.88, 529.2], ["TopMetal1", 3430.48, 529.2], ["TopMetal1", 3506.08, 529.2], ["TopMetal1", 3581.68, 529.2],
    ["TopMetal1", 28.48, 680.4], ["TopMetal1", 104.08, 680.4], ["TopMetal1", 179.68, 680.4], ["TopMetal1", 255.28, 680.4], ["TopMetal1", 330.88, 680.4], ["TopMetal1", 406.48, 680.4], ["TopMetal1", 482.08, 680.4], ["TopMetal1", 557.68, 680.4], ["TopMetal1", 633.28, 680.4], ["TopMetal1", 708.88, 680.4], ["TopMetal1", 784.48, 680.4], ["TopMetal1", 860.08, 680.4], ["TopMetal1", 935.68, 680.4], ["TopMetal1", 1011.28, 680.4], ["TopMetal1", 1086.88, 680.4], ["TopMetal1", 1162.48, 680.4], ["TopMetal1", 1238.08, 680.4], ["TopMetal1", 1313.68, 680.4], ["TopMetal1", 1389.28, 680.4], ["TopMetal1", 1464.88, 680.4], ["TopMetal1", 1540.48, 680.4], ["TopMetal1", 1616.08, 680.4], ["TopMetal1", 1691.68, 680.4], ["TopMetal1", 1767.28, 680.4], ["TopMetal1", 1842.88, 680.4], ["TopMetal1", 1918.48, 680.4], ["TopMetal1", 1994.08, 680.4], ["TopMetal1", 2069.68, 680.4], ["TopMetal1", 2145.28, 680.4], ["TopMetal1", 2220.88, 680.4], ["TopMetal1", 2296.48, 680.4], ["TopMetal1", 2372.08, 680.4], ["TopMetal1", 2447.68, 680.4], ["TopMetal1", 2523.28, 680.4], ["TopMetal1", 2598.88, 680.4], ["TopMetal1", 2674.48, 680.4], ["TopMetal1", 2750.08, 680.4], ["TopMetal1", 2825.68, 680.4], ["TopMetal1", 2901.28, 680.4], ["TopMetal1", 2976.88, 680.4], ["TopMetal1", 3052.48, 680.4], ["TopMetal1", 3128.08, 680.4], ["TopMetal1", 3203.68, 680.4], ["TopMetal1", 3279.28, 680.4], ["TopMetal1", 3354.88, 680.4], ["TopMetal1", 3430.48, 680.4], ["TopMetal1", 3506.08, 680.4], ["TopMetal1", 3581.68, 680.4],
    ["TopMetal1", 28.48, 831.6], ["TopMetal1", 104.08, 831.6], ["TopMetal1", 179.68, 831.6], ["TopMetal1", 255.28, 831.6], ["TopMetal1", 330.88, 831.6], ["TopMetal1", 406.48, 831.6], ["TopMetal1", 482.08, 831.6], ["TopMetal1", 557.68, 831.6], ["TopMetal1", 633.28, 831.6], ["TopMetal1", 708.88, 831.6], ["TopMetal1", 784.48, 831.6], ["TopMetal1", 860.08, 831.6], ["TopMetal1", 935.68, 831.6], ["TopMetal1", 1011.28, 831.6], ["TopMetal1", 1086.88, 831.6], ["TopMetal1", 1162.48, 831.6], ["TopMetal1", 1238.08, 831.6], ["TopMetal1", 1313.68, 831.6], ["TopMetal1", 1389.28, 831.6], ["TopMetal1", 1464.88, 831.6], ["TopMetal1", 1540.48, 831.6], ["TopMetal1", 1616.08, 831.6], ["TopMetal1", 1691.68, 831.6], ["TopMetal1", 1767.28, 831.6], ["TopMetal1", 1842.88, 831.6], ["TopMetal1", 1918.48, 831.6], ["TopMetal1", 1994.08, 831.6], ["TopMetal1", 2069.68, 831.6], ["TopMetal1", 2145.28, 831.6], ["TopMetal1", 2220.88, 831.6], ["TopMetal1", 2296.48, 831.6], ["TopMetal1", 2372.08, 831.6], ["TopMetal1", 2447.68, 831.6], ["TopMetal1", 2523.28, 831.6], ["TopMetal1", 2598.88, 831.6], ["TopMetal1", 2674.48, 831.6], ["TopMetal1", 2750.08, 831.6], ["TopMetal1", 2825.68, 831.6], ["TopMetal1", 2901.28, 831.6], ["TopMetal1", 2976.88, 831.6], ["TopMetal1", 3052.48, 831.6], ["TopMetal1", 3128.08, 831.6], ["TopMetal1", 3203.68, 831.6], ["TopMetal1", 3279.28, 831.6], ["TopMetal1", 3354.88, 831.6], ["TopMetal1", 3430.48, 831.6], ["TopMetal1", 3506.08, 831.6], ["TopMetal1", 3581.68, 831.6],
    ["TopMetal1", 28.48, 982.8], ["TopMetal1", 104.08, 982.8], ["TopMetal1", 179.68, 982.8], ["TopMetal1", 255.28, 982.8], ["TopMetal1", 330.88, 982.8], ["TopMetal1", 406.48, 982.8], ["TopMetal1", 482.08, 982.8], ["TopMetal1", 557.68, 982.8], ["TopMetal1", 633.28, 982.8], ["TopMetal1", 708.88, 982.8], ["TopMetal1", 784.48, 982.8], ["TopMetal1", 860.08, 982.8], ["TopMetal1", 935.68, 982.8], ["TopMetal1", 1011.28, 982.8], ["TopMetal1", 1086.88, 982.8], ["TopMetal1", 1162.48, 982.8], ["TopMetal1", 1238.08, 982.8], ["TopMetal1", 1313.68, 982.8], ["TopMetal1", 1389.28, 982.8], ["TopMetal1", 1464.88, 982.8], ["TopMetal1", 1540.48, 982.8], ["TopMetal1", 1616.08, 982.8], ["TopMetal1", 1691.68, 982.8], ["TopMetal1", 1767.28, 982.8], ["TopMetal1", 1842.88, 982.8], ["TopMetal1", 1918.48, 982.8], ["TopMetal1", 1994.08, 982.8], ["TopMetal1", 2069.68, 982.8], ["TopMetal1", 2145.28, 982.8], ["TopMetal1", 2220.88, 982.8], ["TopMetal1", 2296.48, 982.8], ["TopMetal1", 2372.08, 982.8], ["TopMetal1", 2447.68, 982.8], ["TopMetal1", 2523.28, 982.8], ["TopMetal1", 2598.88, 982.8], ["TopMetal1", 2674.48, 982.8], ["TopMetal1", 2750.08, 982.8], ["TopMetal1", 2825.68, 982.8], ["TopMetal1", 2901.28, 982.8], ["TopMetal1", 2976.88, 982.8], ["TopMetal1", 3052.48, 982.8], ["TopMetal1", 3128.08, 982.8], ["TopMetal1", 3203.68, 982.8], ["TopMetal1", 3279.28, 982.8], ["TopMetal1", 3354.88, 982.8], ["TopMetal1", 3430.48, 982.8], ["TopMetal1", 3506.08, 982.8], ["TopMetal1", 3581.68, 982.8],
    ["TopMetal1", 28.48, 1134.0], ["TopMetal1", 104.08, 1134.0], ["TopMetal1", 179.68, 1134.0], ["TopMetal1", 255.28, 1134.0], ["TopMetal1", 330.88, 1134.0], ["TopMetal1", 406.48, 1134.0], ["TopMetal1", 482.08, 1134.0], ["TopMetal1", 557.68, 1134.0], ["TopMetal1", 633.28, 1134.0], ["TopMetal1", 708.88, 1134.0], ["TopMetal1", 784.48, 1134.0], ["TopMetal1", 860.08, 1134.0], ["TopMetal1", 935.68, 1134.0], ["TopMetal1", 1011.28, 1134.0], ["TopMetal1", 1086.88, 1134.0], ["TopMetal1", 1162.48, 1134.0], ["TopMetal1", 1238.08, 1134.0], ["TopMetal1", 1313.68, 1134.0], ["TopMetal1", 1389.28, 1134.0], ["TopMetal1", 1464.88, 1134.0], ["TopMetal1", 1540.48, 1134.0], ["TopMetal1", 1616.08, 1134.0], ["TopMetal1", 1691.68, 1134.0], ["TopMetal1", 1767.28, 1134.0], ["TopMetal1", 1842.88, 1134.0], ["TopMetal1", 1918.48, 1134.0], ["TopMetal1", 1994.08, 1134.0], ["TopMetal1", 2069.68, 1134.0], ["TopMetal1", 2145.28, 1134.0], ["TopMetal1", 2220.88, 1134.0], ["TopMetal1", 2296.48, 1134.0], ["TopMetal1", 2372.08, 1134.0], ["TopMetal1", 2447.68, 1134.0], ["TopMetal1", 2523.28, 1134.0], ["TopMetal1", 2598.88, 1134.0], ["TopMetal1", 2674.48, 1134.0], ["TopMetal1", 2750.08, 1134.0], ["TopMetal1", 2825.68, 1134.0], ["TopMetal1", 2901.28, 1134.0], ["TopMetal1", 2976.88, 1134.0], ["TopMetal1", 3052.48, 1134.0], ["TopMetal1", 3128.08, 1134.0], ["TopMetal1", 3203.68, 1134.0], ["TopMetal1", 3279.28, 1134.0], ["TopMetal1", 3354.88, 1134.0], ["TopMetal1", 3430.48, 1134.0], ["TopMetal1", 3506.08, 1134.0], ["TopMetal1", 3581.68, 1134.0],
    ["TopMetal1", 28.48, 1285.2], ["TopMetal1", 104.08, 1285.2], ["TopMetal1", 179.68, 1285.2], ["TopMetal1", 255.28, 1285.2], ["TopMetal1", 330.88, 1285.2], ["TopMetal1", 406.48, 1285.2], ["TopMetal1", 482.08, 1285.2], ["TopMetal1", 557.68, 1285.2], ["TopMetal1", 633.28, 1285.2], ["TopMetal1", 708.88, 1285.2], ["TopMetal1", 784.48, 1285.2], ["TopMetal1", 860.08, 1285.2], ["TopMetal1", 935.68, 1285.2], ["TopMetal1", 1011.28, 1285.2], ["TopMetal1", 1086.88, 1285.2], ["TopMetal1", 1162.48, 1285.2], ["TopMetal1", 1238.08, 1285.2], ["TopMetal1", 1313.68, 1285.2], ["TopMetal1", 1389.28, 1285.2], ["TopMetal1", 1464.88, 1285.2], ["TopMetal1", 1540.48, 1285.2], ["TopMetal1", 1616.08, 1285.2], ["TopMetal1", 1691.68, 1285.2], ["TopMetal1", 1767.28, 1285.2], ["TopMetal1", 1842.88, 1285.2], ["TopMetal1", 1918.48, 1285.2], ["TopMetal1", 1994.08, 1285.2], ["TopMetal1", 2069.68, 1285.2], ["TopMetal1", 2145.28, 1285.2], ["TopMetal1", 2220.88, 1285.2], ["TopMetal1", 2296.48, 1285.2], ["TopMetal1", 2372.08, 1285.2], ["TopMetal1", 2447.68, 1285.2], ["TopMetal1", 2523.28, 1285.2], ["TopMetal1", 2598.88, 1285.2], ["TopMetal1", 2674.48, 1285.2], ["TopMetal1", 2750.08, 1285.2], ["TopMetal1", 2825.68, 1285.2], ["TopMetal1", 2901.28, 1285.2], ["TopMetal1", 2976.88, 1285.2], ["TopMetal1", 3052.48, 1285.2], ["TopMetal1", 3128.08, 1285.2], ["TopMetal1", 3203.68, 1285.2], ["TopMetal1", 3279.28, 1285.2], ["TopMetal1", 3354.88, 1285.2], ["TopMetal1", 3430.48, 1285.2], ["TopMetal1", 3506.08, 1285.2], ["TopMetal1", 3581.68, 1285.2],
    ["TopMetal1", 28.48, 1436.4], ["TopMetal1", 104.08, 1436.4], ["TopMetal1", 179.68, 1436.4], ["TopMetal1", 255.28, 1436.4], ["TopMetal1", 330.88, 1436.4], ["TopMetal1", 406.48, 1436.4], ["TopMetal1", 482.08, 1436.4], ["TopMetal1", 557.68, 1436.4], ["TopMetal1", 633.28, 1436.4], ["TopMetal1", 708.88, 1436.4], ["TopMetal1", 784.48, 1436.4], ["TopMetal1", 860.08, 1436.4], ["TopMetal1", 935.68, 1436.4], ["TopMetal1", 1011.28, 1436.4], ["TopMetal1", 1086.88, 1436.4], ["TopMetal1", 1162.48, 1436.4], ["TopMetal1", 1238.08, 1436.4], ["TopMetal1", 1313.68, 1436.4], ["TopMetal1", 1389.28, 1436.4], ["TopMetal1", 1464.88, 1436.4], ["TopMetal1", 1540.48, 1436.4], ["TopMetal1", 1616.08, 1436.4], ["TopMetal1", 1691.68, 1436.4], ["TopMetal1", 1767.28, 1436.4], ["TopMetal1", 1842.88, 1436.4], ["TopMetal1", 1918.48, 1436.4], ["TopMetal1", 1994.08, 1436.4], ["TopMetal1", 2069.68, 1436.4], ["TopMetal1", 2145.28, 1436.4], ["TopMetal1", 2220.88, 1436.4], ["TopMetal1", 2296.48, 1436.4], ["TopMetal1", 2372.08, 1436.4], ["TopMetal1", 2447.68, 1436.4], ["TopMetal1", 2523.28, 1436.4], ["TopMetal1", 2598.88, 1436.4], ["TopMetal1", 2674.48, 1436.4], ["TopMetal1", 2750.08, 1436.4], ["TopMetal1", 2825.68, 1436.4], ["TopMetal1", 2901.28, 1436.4], ["TopMetal1", 2976.88, 1436.4], ["TopMetal1", 3052.48, 1436.4], ["TopMetal1", 3128.08, 1436.4], ["TopMetal1", 3203.68, 1436.4], ["TopMetal1", 3279.28, 1436.4], ["TopMetal1", 3354.88, 1436.4], ["TopMetal1", 3430.48, 1436.4], ["TopMetal1", 3506.08, 1436.4], ["TopMetal1", 3581.68, 1436.4],
]
sources.VSS = [
    ["TopMetal1", 66.28, 151.2], ["TopMetal1", 141.88, 151.2], ["TopMetal1", 217.48, 151.2], ["TopMetal1", 293.08, 151.2], ["TopMetal1", 368.68, 151.2], ["TopMetal1", 444.28, 151.2], ["TopMetal1", 519.88, 151.2], ["TopMetal1", 595.48, 151.2], ["TopMetal1", 671.08, 151.2], ["TopMetal1", 746.68, 151.2], ["TopMetal1", 822.28, 151.2], ["TopMetal1", 897.88, 151.2], ["TopMetal1", 973.48, 151.2], ["TopMetal1", 1049.08, 151.2], ["TopMetal1", 1124.68, 151.2], ["TopMetal1", 1200.28, 151.2], ["TopMetal1", 1275.88, 151.2], ["TopMetal1", 1351.48, 151.2], ["TopMetal1", 1427.08, 151.2], ["TopMetal1", 1502.68, 151.2], ["TopMetal1", 1578.28, 151.2], ["TopMetal1", 1653.88, 151.2], ["TopMetal1", 1729.48, 151.2], ["TopMetal1", 1805.08, 151.2], ["TopMetal1", 1880.68, 151.2], ["TopMetal1", 1956.28, 151.2], ["TopMetal1", 2031.88, 151.2], ["TopMetal1", 2107.48, 151.2], ["TopMetal1", 2183.08, 151.2], ["TopMetal1", 2258.68, 151.2], ["TopMetal1", 2334.28, 151.2], ["TopMetal1", 2409.88, 151.2], ["TopMetal1", 2485.48, 151.2], ["TopMetal1", 2561.08, 151.2], ["TopMetal1", 2636.68, 151.2], ["TopMetal1", 2712.28, 151.2], ["TopMetal1", 2787.88, 151.2], ["TopMetal1", 2863.48, 151.2], ["TopMetal1", 2939.08, 151.2], ["TopMetal1", 3014.68, 151.2], ["TopMetal1", 3090.28, 151.2], ["TopMetal1", 3165.88, 151.2], ["TopMetal1", 3241.48, 151.2], ["TopMetal1", 3317.08, 151.2], ["TopMetal1", 3392.68, 151.2], ["TopMetal1", 3468.28, 151.2], ["TopMetal1", 3543.88, 151.2], ["TopMetal1", 3619.48, 151.2],
    ["TopMetal1", 66.28, 302.4], ["TopMetal1", 141.88, 302.4], ["TopMetal1", 217.48, 302.4], ["TopMetal1", 293.08, 302.4], ["TopMetal1", 368.68, 302.4], ["TopMetal1", 444.28, 302.4], ["TopMetal1", 519.88, 302.4], ["TopMetal1", 595.48, 302.4], ["TopMetal1", 671.08, 302.4], ["TopMetal1", 746.68, 302.4], ["TopMetal1", 822.28, 302.4], ["TopMetal1", 897.88, 302.4], ["TopMetal1", 973.48, 302.4], ["TopMetal1", 1049.08, 302.4], ["TopMetal1", 1124.68, 302.4], ["TopMetal1", 1200.28, 302.4], ["TopMetal1", 1275.88, 302.4], ["TopMetal1", 1351.48, 302.4], ["TopMetal1", 1427.08, 302.4], ["TopMetal1", 1502.68, 302.4], ["TopMetal1", 1578.28, 302.4], ["TopMetal1", 1653.88, 302.4], ["TopMetal1", 1729.48, 302.4], ["TopMetal1", 1805.08, 302.4], ["TopMetal1", 1880.68, 302.4], ["TopMetal1", 1956.28, 302.4], ["TopMetal1", 2031.88, 302.4], ["TopMetal1", 2107.48, 302.4], ["TopMetal1", 2183.08, 302.4], ["TopMetal1", 2258.68, 302.4], ["TopMetal1", 2334.28, 302.4], ["TopMetal1", 2409.88, 302.4], ["TopMetal1", 2485.48, 302.4], ["TopMetal1", 2561.08, 302.4], ["TopMetal1", 2636.68, 302.4], ["TopMetal1", 2712.28, 302.4], ["TopMetal1", 2787.88, 302.4], ["TopMetal1", 2863.48, 302.4], ["TopMetal1", 2939.08, 302.4], ["TopMetal1", 3014.68, 302.4], ["TopMetal1", 3090.28, 302.4], ["TopMetal1", 3165.88, 302.4], ["TopMetal1", 3241.48, 302.4], ["TopMetal1", 3317.08, 302.4], ["TopMetal1", 3392.68, 302.4], ["TopMetal1", 3468.28, 302.4], ["TopMetal1", 3543.88, 302.4], ["TopMetal1", 3619.48, 302.4],
    ["TopMetal1", 66.28, 453.6], ["TopMetal1", 141.88, 453.6], ["TopMetal1", 217.48, 453.6], ["TopMetal1", 293.08, 453.6], ["TopMetal1", 368.68, 453.6], ["TopMetal1", 444.28, 453.6], ["TopMetal1", 519.88, 453.6], ["TopMetal1", 595.48, 453.6], ["TopMetal1", 671.08, 453.6], ["TopMetal1", 746.68, 453.6], ["TopMetal1", 822.28, 453.6], ["TopMetal1", 897.88, 453.6], ["TopMetal1", 973.48, 453.6], ["TopMetal1", 1049.08, 453.6], ["TopMetal1", 1124.68, 453.6], ["TopMetal1", 1200.28, 453.6], ["TopMetal1", 1275.88, 453.6], ["TopMetal1", 1351.48, 453.6], ["TopMetal1", 1427.08, 453.6], ["TopMetal1", 1502.68, 453.6], ["TopMetal1", 1578.28, 453.6], ["TopMetal1", 1653.88, 453.6], ["TopMetal1", 1729.48, 453.6], ["TopMetal1", 1805.08, 453.6], ["TopMetal1", 1880.68, 453.6], ["TopMetal1", 1956.28, 453.6], ["TopMetal1", 2031.88, 453.6], ["TopMetal1", 2107.48, 453.6], ["TopMetal1", 2183.08, 453.6], ["TopMetal1", 2258.68, 453.6], ["TopMetal1", 2334.28, 453.6], ["TopMetal1", 2409.88, 453.6], ["TopMetal1", 2485.48, 453.6], ["TopMetal1", 2561.08, 453.6], ["TopMetal1", 2636.68, 453.6], ["TopMetal1", 2712.28, 453.6], ["TopMetal1", 2787.88, 453.6], ["TopMetal1", 2863.48, 453.6], ["TopMetal1", 2939.08, 453.6], ["TopMetal1", 3014.68, 453.6], ["TopMetal1", 3090.28, 453.6], ["TopMetal1", 3165.88, 453.6], ["TopMetal1", 3241.48, 453.6], ["TopMetal1", 3317.08, 453.6], ["TopMetal1", 3392.68, 453.6], ["TopMetal1", 3468.28, 453.6], ["TopMetal1", 3543.88, 453.6], ["TopMetal1", 3619.48, 453.6],
    ["TopMetal1", 66.28, 604.8], ["TopMetal1", 141.88, 604.8], ["TopMetal1", 217.48, 604.8], ["TopMetal1", 293.08, 604.8], ["TopMetal1", 368.68, 604.8], ["TopMetal1", 444.28, 604.8], ["TopMetal1", 519.88, 604.8], ["TopMetal1", 595.48, 604.8], ["TopMetal1", 671.08, 604.8], ["TopMetal1", 746.68, 604.8], ["TopMetal1", 822.28, 604.8], ["TopMetal1", 897.88, 604.8], ["TopMetal1", 973.48, 604.8], ["TopMetal1", 1049.08, 604.8], ["TopMetal1", 1124.68, 604.8], ["TopMetal1", 1200.28, 604.8], ["TopMetal1", 1275.88, 604.8], ["TopMetal1", 1351.48, 604.8], ["TopMetal1", 1427.08, 604.8], ["TopMetal1", 1502.68, 604.8], ["TopMetal1", 1578.28, 604.8], ["TopMetal1", 1653.88, 604.8], ["TopMetal1", 1729.48, 604.8], ["TopMetal1", 1805.08, 604.8], ["TopMetal1", 1880.68, 604.8], ["TopMetal1", 1956.28, 604.8], ["TopMetal1", 2031.88, 604.8], ["TopMetal1", 2107.48, 604.8], ["TopMetal1", 2183.08, 604.8], ["TopMetal1", 2258.68, 604.8], ["TopMetal1", 2334.28, 604.8], ["TopMetal1", 2409.88, 604.8], ["TopMetal1", 2485.48, 604.8], ["TopMetal1", 2561.08, 604.8], ["TopMetal1", 2636.68, 604.8], ["TopMetal1", 2712.28, 604.8], ["TopMetal1", 2787.88, 604.8], ["TopMetal1", 2863.48, 604.8], ["TopMetal1", 2939.08, 604.8], ["TopMetal1", 3014.68, 604.8], ["TopMetal1", 3090.28, 604.8], ["TopMetal1", 3165.88, 604.8], ["TopMetal1", 3241.48, 604.8], ["TopMetal1", 3317.08, 604.8], ["TopMetal1", 3392.68, 604.8], ["TopMetal1", 3468.28, 604.8], ["TopMetal1", 3543.88, 604.8], ["TopMetal1", 3619.48, 604.8],
    ["TopMetal1", 66.28, 756.0], ["TopMetal1", 141.88, 756.0], ["TopMetal1", 217.48, 756.0], ["TopMetal1", 293.08, 756.0], ["TopMetal1", 368.68, 756.0], ["TopMetal1", 444.28, 756.0], ["TopMetal1", 519.88, 756.0], ["TopMetal1", 595.48, 756.0], ["TopMetal1", 671.08, 756.0], ["TopMetal1", 746.68, 756.0], ["TopMetal1", 822.28, 756.0], ["TopMetal1", 897.88, 756.0], ["TopMetal1", 973.48, 756.0], ["TopMetal1", 1049.08, 756.0], ["TopMetal1", 1124.68, 756.0], ["TopMetal1", 1200.28, 756.0], ["TopMetal1", 1275.88, 756.0], ["TopMetal1", 1351.48, 756.0], ["TopMetal1", 1427.08, 756.0], ["TopMetal1", 1502.68, 756.0], ["TopMetal1", 1578.28, 756.0], ["TopMetal1", 1653.88, 756.0], ["TopMetal1", 1729.48, 756.0], ["TopMetal1", 1805.08, 756.0], ["TopMetal1", 1880.68, 756.0], ["TopMetal1", 1956.28, 756.0], ["TopMetal1", 2031.88, 756.0], ["TopMetal1", 2107.48, 756.0], ["TopMetal1", 2183.08, 756.0], ["TopMetal1", 2258.68, 756.0], ["TopMetal1", 2334.28, 756.0], ["TopMetal1", 2409.88, 756.0], ["TopMetal1", 2485.48, 756.0], ["TopMetal1", 2561.08, 756.0], ["TopMetal1", 2636.68, 756.0], ["TopMetal1", 2712.28, 756.0], ["TopMetal1", 2787.88, 756.0], ["TopMetal1", 2863.48, 756.0], ["TopMetal1", 2939.08, 756.0], ["TopMetal1", 3014.68, 756.0], ["TopMetal1", 3090.28, 756.0], ["TopMetal1", 3165.88, 756.0], ["TopMetal1", 3241.48, 756.0], ["TopMetal1", 3317.08, 756.0], ["TopMetal1", 3392.68, 756.0], ["TopMetal1", 3468.28, 756.0], ["TopMetal1", 3543.88, 756.0], ["TopMetal1", 3619.48, 756.0],
    ["TopMetal1", 66.28, 907.2], ["TopMetal1", 141.88, 907.2], ["TopMetal1", 217.48, 907.2], ["TopMetal1", 293.08, 907.2], ["TopMetal1", 368.68, 907.2], ["TopMetal1", 444.28, 907.2], ["TopMetal1", 519.88, 907.2], ["TopMetal1", 595.48, 907.2], ["TopMetal1", 671.08, 907.2], ["TopMetal1", 746.68, 907.2], ["TopMetal1", 822.28, 907.2], ["TopMetal1", 897.88, 907.2], ["TopMetal1", 973.48, 907.2], ["TopMetal1", 1049.08, 907.2], ["TopMetal1", 1124.68, 907.2], ["TopMetal1", 1200.28, 907.2], ["TopMetal1", 1275.88, 907.2], ["TopMetal1", 1351.48, 907.2], ["TopMetal1", 1427.08, 907.2], ["TopMetal1", 1502.68, 907.2], ["TopMetal1", 1578.28, 907.2], ["TopMetal1", 1653.88, 907.2], ["TopMetal1", 1729.48, 907.2], ["TopMetal1", 1805.08, 907.2], ["TopMetal1", 1880.68, 907.2], ["TopMetal1", 1956.28, 907.2], ["TopMetal1", 2031.88, 907.2], ["TopMetal1", 2107.48, 907.2], ["TopMetal1", 2183.08, 907.2], ["TopMetal1", 2258.68, 907.2], ["TopMetal1", 2334.28, 907.2], ["TopMetal1", 2409.88, 907.2], ["TopMetal1", 2485.48, 907.2], ["TopMetal1", 2561.08, 907.2], ["TopMetal1", 2636.68, 907.2], ["TopMetal1", 2712.28, 907.2], ["TopMetal1", 2787.88, 907.2], ["TopMetal1", 2863.48, 907.2], ["TopMetal1", 2939.08, 907.2], ["TopMetal1", 3014.68, 907.2], ["TopMetal1", 3090.28, 907.2], ["TopMetal1", 3165.88, 907.2], ["TopMetal1", 3241.48, 907.2], ["TopMetal1", 3317.08, 907.2], ["TopMetal1", 3392.68, 907.2], ["TopMetal1", 3468.28, 907.2], ["TopMetal1", 3543.88, 907.2], ["TopMetal1", 3619.48, 907.2],
    ["TopMetal1", 66.28, 1058.4], ["TopMetal1", 141.88, 1058.4], ["TopMetal1", 217.48, 1058.4], ["TopMetal1", 293.08, 1058.4], ["TopMetal1", 368.68, 1058.4], ["TopMetal1", 444.28, 1058.4], ["TopMetal1", 519.88, 1058.4], ["TopMetal1", 595.48, 1058.4], ["TopMetal1", 671.08, 1058.4], ["TopMetal1", 746.68, 1058.4], ["TopMetal1", 822.28, 1058.4], ["TopMetal1", 897.88, 1058.4], ["TopMetal1", 973.48, 1058.4], ["TopMetal1", 1049.08, 1058.4], ["TopMetal1", 1124.68, 1058.4], ["TopMetal1", 1200.28, 1058.4], ["TopMetal1", 1275.88, 1058.4], ["TopMetal1", 1351.48, 1058.4], ["TopMetal1", 1427.08, 1058.4], ["TopMetal1", 1502.68, 1058.4], ["TopMetal1", 1578.28, 1058.4], ["TopMetal1", 1653.88, 1058.4], ["TopMetal1", 1729.48, 1058.4], ["TopMetal1", 1805.08, 1058.4], ["TopMetal1", 1880.68, 1058.4], ["TopMetal1", 1956.28, 1058.4], ["TopMetal1", 2031.88, 1058.4], ["TopMetal1", 2107.48, 1058.4], ["TopMetal1", 2183.08, 1058.4], ["TopMetal1", 2258.68, 1058.4], ["TopMetal1", 2334.28, 1058.4], ["TopMetal1", 2409.88, 1058.4], ["TopMetal1", 2485.48, 1058.4], ["TopMetal1", 2561.08, 1058.4], ["TopMetal1", 2636.68, 1058.4], ["TopMetal1", 2712.28, 1058.4], ["TopMetal1", 2787.88, 1058.4], ["TopMetal1", 2863.48, 1058.4], ["TopMetal1", 2939.08, 1058.4], ["TopMetal1", 3014.68, 1058.4], ["TopMetal1", 3090.28, 1058.4], ["TopMetal1", 3165.88, 1058.4], ["TopMetal1", 3241.48, 1058.4], ["TopMetal1", 3317.08, 1058.4], ["TopMetal1", 3392.68, 1058.4], ["TopMetal1", 3468.28, 1058.4], ["TopMetal1", 3543.88, 1058.4], ["TopMetal1", 3619.48, 1058.4],
    ["TopMetal1", 66.28, 1209.6], ["TopMetal1", 141.88, 1209.6], ["TopMetal1", 217.48, 1209.6], ["TopMetal1", 293.08, 1209.6], ["TopMetal1", 368.68, 1209.6], ["TopMetal1", 444.28, 1209.6], ["TopMetal1", 519.88, 1209.6], ["TopMetal1", 595.48, 1209.6], ["TopMetal1", 671.08, 1209.6], ["TopMetal1", 746.68, 1209.6], ["TopMetal1", 822.28, 1209.6], ["TopMetal1", 897.88, 1209.6], ["TopMetal1", 973.48, 1209.6], ["TopMetal1", 1049.08, 1209.6], ["TopMetal1", 1124.68, 1209.6], ["TopMetal1", 1200.28, 1209.6], ["TopMetal1", 1275.88, 1209.6], ["TopMetal1", 1351.48, 1209.6], ["TopMetal1", 1427.08, 1209.6], ["TopMetal1", 1502.68, 1209.6], ["TopMetal1", 1578.28, 1209.6], ["TopMetal1", 1653.88, 1209.6], ["TopMetal1", 1729.48, 1209.6], ["TopMetal1", 1805.08, 1209.6], ["TopMetal1", 1880.68, 1209.6], ["TopMetal1", 1956.28, 1209.6], ["TopMetal1", 2031.88, 1209.6], ["TopMetal1", 2107.48, 1209.6], ["TopMetal1", 2183.08, 1209.6], ["TopMetal1", 2258.68, 1209.6], ["TopMetal1", 2334.28, 1209.6], ["TopMetal1", 2409.88, 1209.6], ["TopMetal1", 2485.48, 1209.6], ["TopMetal1", 2561.08, 1209.6], ["TopMetal1", 2636.68, 1209.6], ["TopMetal1", 2712.28, 1209.6], ["TopMetal1", 2787.88, 1209.6], ["TopMetal1", 2863.48, 1209.6], ["TopMetal1", 2939.08, 1209.6], ["TopMetal1", 3014.68, 1209.6], ["TopMetal1", 3090.28, 1209.6], ["TopMetal1", 3165.88, 1209.6], ["TopMetal1", 3241.48, 1209.6], ["TopMetal1", 3317.08, 1209.6], ["TopMetal1", 3392.68, 1209.6], ["TopMetal1", 3468.28, 1209.6], ["TopMetal1", 3543.88, 1209.6], ["TopMetal1", 3619.48, 1209.6],
    ["TopMetal1", 66.28, 1360.8], ["TopMetal1", 141.88, 1360.8], ["TopMetal1", 217.48, 1360.8], ["TopMetal1", 293.08, 1360.8], ["TopMetal1", 368.68, 1360.8], ["TopMetal1", 444.28, 1360.8], ["TopMetal1", 519.88, 1360.8], ["TopMetal1", 595.48, 1360.8], ["TopMetal1", 671.08, 1360.8], ["TopMetal1", 746.68, 1360.8], ["TopMetal1", 822.28, 1360.8], ["TopMetal1", 897.88, 1360.8], ["TopMetal1", 973.48, 1360.8], ["TopMetal1", 1049.08, 1360.8], ["TopMetal1", 1124.68, 1360.8], ["TopMetal1", 1200.28, 1360.8], ["TopMetal1", 1275.88, 1360.8], ["TopMetal1", 1351.48, 1360.8], ["TopMetal1", 1427.08, 1360.8], ["TopMetal1", 1502.68, 1360.8], ["TopMetal1", 1578.28, 1360.8], ["TopMetal1", 1653.88, 1360.8], ["TopMetal1", 1729.48, 1360.8], ["TopMetal1", 1805.08, 1360.8], ["TopMetal1", 1880.68, 1360.8], ["TopMetal1", 1956.28, 1360.8], ["TopMetal1", 2031.88, 1360.8], ["TopMetal1", 2107.48, 1360.8], ["TopMetal1", 2183.08, 1360.8], ["TopMetal1", 2258.68, 1360.8], ["TopMetal1", 2334.28, 1360.8], ["TopMetal1", 2409.88, 1360.8], ["TopMetal1", 2485.48, 1360.8], ["TopMetal1", 2561.08, 1360.8], ["TopMetal1", 2636.68, 1360.8], ["TopMetal1", 2712.28, 1360.8], ["TopMetal1", 2787.88, 1360.8], ["TopMetal1", 2863.48, 1360.8], ["TopMetal1", 2939.08, 1360.8], ["TopMetal1", 3014.68, 1360.8], ["TopMetal1", 3090.28, 1360.8], ["TopMetal1", 3165.88, 1360.8], ["TopMetal1", 3241.48, 1360.8], ["TopMetal1", 3317.08, 1360.8], ["TopMetal1", 3392.68, 1360.8], ["TopMetal1", 3468.28, 1360.8], ["TopMetal1", 3543.88, 1360.8], ["TopMetal1", 3619.48, 1360.8],
]
# Feed points: end of the generated block

# Rule decks
[decks]
extra_rules = true                 # the delivered layout gets the whole deck; the extra rules add about 75 minutes (runs/top_extra_rules.rst)

# Power budget, derived in the specification's section Power budget
[[goal]]
figure = "power_mw"
max = 110.0
