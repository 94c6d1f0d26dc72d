# tlc_slice-150: the partition's sign-off at the 150 MHz grade
include = "signoff/tlc_slice.limits.toml"
name = "tlc_slice-150"
design = "designs/tlc_slice_150.json"

[files]
synth = "build/tlc_slice/synth.v"
def   = "build/tlc_slice/route.def"
gds   = "build/tlc_slice/tlc_slice.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Corners: the kit's own cell Liberty (revision 0.1.4), the library that the
# flow, the partition's views and flat timing read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tlc_slice/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlc_slice/shift_150.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tlc_slice/bist_150.sdc"]

# Port budgets: both sides register every port at its pin, so each side
# gets 40% of the grade's period (constraints/tlc_slice/README.rst)
# The reset leaves the outside a quarter of the period, since inside it
# reaches the macros' pins through the engine registers' clears
# (constraints/tlc_slice/README.rst)
[[timing.port]]
name = "rst_n"
input_ns = [0.1, 1.667]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.1, 2.666]
output_ns = [0.0, 2.666]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
