# Decoupage-IRC sign-off configuration
include = "signoff/decoupage.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/decoupage.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
# OpenROAD's database of final.def, with the pads' LEF, which sign-off reads with a routed DEF only in an early run
odb = "build/flow/final.odb"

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
