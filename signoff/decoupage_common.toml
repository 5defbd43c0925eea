# Decoupage-IRC sign-off: the part that the release run and the extra-deck run share
design = "design.json"
patience = 3

# folders of the netlist and the layout; a run on a saved copy gives -D layout=DIR -D synthesis=DIR
[vars]
synthesis = "build/synth"
layout = "build/flow"

[files]
synth = "$synthesis/decoupage.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
# OpenROAD's database of final.def, with the pads' LEF, which sign-off reads with a routed DEF only in an early run
odb = "$layout/final.odb"

# pad cells take their timing from the I/O library of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/decoupage_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoupage_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/decoupage_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_256x16_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_512x64_model.sv"]

# The bond pad is the flow's own drawing, metal alone on its pad's net, written into the layout folder
[[macro]]
name = "bondpad_70x60"
lef = "$layout/bond_pad/bondpad_70x60.lef"
gds = "$layout/bond_pad/bondpad_70x60.gds"
netlist = ["$layout/bond_pad/bondpad_70x60.spice"]
lib = { slow = "$layout/bond_pad/bondpad_70x60.lib", typical = "$layout/bond_pad/bondpad_70x60.lib", fast = "$layout/bond_pad/bondpad_70x60.lib" }
model = ["flow/bondpad_70x60.v"]

# The board's 10 pF lies above the output pads' Liberty limits of 2.1 to 6.5 pF and 1.2 ns, but inside their delay tables, which reach 15 pF
[[timing.macro_pin]]
name = ["gen_vout_d*.u_pad/pad", "u_pad_vout_clk/pad", "u_pad_vout_de/pad", "u_pad_vout_ls/pad", "u_pad_vout_fs/pad",
        "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_irq/pad"]
reason = "output pads drive the board's 10 pF, inside the pad's delay tables but above its Liberty limits"

# The status registers take the core clock 1.5 ns before the tree's mean, so that BIST_DONE, BIST_FAIL and IRQ reach the board inside their output budget
[[timing.offset]]
name = ["u_core.u_mbist.bist_done$_DFF*", "u_core.u_mbist.bist_fail$_DFF*", "u_core.u_config.irq$_DFF*"]
reason = "the status registers drive slow output pads into the board's 10 pF and are clocked 1.5 ns ahead of the other registers for pin timing"

# The layout stitches four scan chains and puts a lockup latch wherever a chain passes between the core and pixel clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan bit for half a cycle where a chain changes clock tree"

# The receiver tells rows from packets by DE bursts alone, so HS has its pad for the inherited pinout and no reader
[[allow]]
what = "unread_input"
names = ["VIN_HS"]
reason = "a burst is classified by DE and its length, so the horizontal sync pin of the inherited pinout is read by nothing"

[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
stage = "layout"
reason = "the scan chains and the test mode muxes that put their ends on VOUT_D[3:0] are stitched after placement"

# The I/O supplies reach only the pad ring, so they are fed where their pads meet the bond pads
[power]
sources.IOVDD = [["TopMetal2", 340.000, 121.500], ["TopMetal2", 2741.000, 121.500], ["TopMetal2", 5142.000, 121.500],
        ["TopMetal2", 2604.000, 1151.500]]
sources.IOVSS = [["TopMetal2", 421.000, 121.500], ["TopMetal2", 2822.000, 121.500], ["TopMetal2", 5223.000, 121.500],
        ["TopMetal2", 2685.000, 1151.500]]
# Feed the core supplies at their own pads
# Each point lies where a supply pad's own rails meet the core grid: on VDD one point on each TopMetal2 strip of the three
# north joins, halfway up its overlap with the pad's plate, and the north VSS joins; on each short edge the TopMetal2
# straps that reach the pad ring within its one VDD and VSS pair (y from 557 to 717 um). The pad ring's rails between a
# pair and the other straps are left out, and their drop is estimated in the integration notes. The points move with the
# floorplan, and the VDD strip points come from the grid's joins.tsv.
sources.VDD = [["TopMetal2", 863.665, 1004.000], ["TopMetal2", 886.995, 1004.000], ["TopMetal2", 910.330, 1004.000],
        ["TopMetal2", 3301.665, 1004.000], ["TopMetal2", 3324.995, 1004.000], ["TopMetal2", 3348.330, 1004.000],
        ["TopMetal2", 4572.665, 1004.000], ["TopMetal2", 4595.995, 1004.000], ["TopMetal2", 4619.330, 1004.000],
        ["TopMetal2", 269.000, 656.995], ["TopMetal2", 5294.000, 656.995]]
sources.VSS = [["TopMetal1", 939.840, 984.000], ["TopMetal1", 3384.240, 984.000], ["TopMetal1", 4669.440, 984.000],
        ["TopMetal2", 289.000, 683.655], ["TopMetal2", 289.000, 587.000],
        ["TopMetal2", 5274.000, 683.655], ["TopMetal2", 5274.000, 587.000]]

# In test mode RESET_N bypasses the reset synchronizers and reaches every register, which the tester holds static
[[crossing]]
scheme = "other"
from = ["RESET_N"]
modes = ["shift"]
reason = "in test mode RESET_N clears every register directly and is held static by the tester during shift and capture"

# Resets: the pad, the action-bit and MBIST requests, and each domain's synchronized reset where it reaches the other domain
[[crossing]]
scheme = "reset"
from = ["RESET_N", "u_core.u_config.datapath_reset", "u_core.u_mbist.datapath_hold", "u_core.u_core_dp_reset.stage2", "u_core.u_pixel_dp_reset.stage2"]
modes = ["func", "mbist"]
reason = "each reset reaches only the two-stage reset synchronizers of the other domain and the FIFOs' reader-ready flags"

# Gray pointers, the overflow toggle and the MBIST flags each pass a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.write_gray", "u_core.u_rx_fifo.read_gray", "u_core.u_tx_fifo.write_gray", "u_core.u_tx_fifo.read_gray",
        "u_core.u_video_rx.overflow_toggle", "u_core.u_mbist.show_flags",
        "u_core.u_estimator.u_lut_r.u_mbist_port.fail", "u_core.u_estimator.u_lut_g.u_mbist_port.fail", "u_core.u_estimator.u_lut_b.u_mbist_port.fail",
        "u_core.u_lanes.u_win0.u_mbist_port.fail", "u_core.u_lanes.u_win1.u_mbist_port.fail", "u_core.u_trunk.u_tot0.u_mbist_port.fail",
        "u_core.u_trunk.u_tot1.u_mbist_port.fail", "u_core.u_lanes.u_ofs.u_mbist_port.fail"]
reason = "Gray-coded FIFO pointers change one bit a step, the overflow toggle flips once for each dropped word, and the MBIST flags are sticky"

# FIFO words are read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.storage", "u_core.u_tx_fifo.storage"]
reason = "a FIFO entry is written before the write pointer that covers it passes its synchronizer, and holds until the read pointer returns"
