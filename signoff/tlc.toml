# tlc: the top level's sign-off configuration
include = "signoff/tlc.limits.toml"
# The kit's whole DRC deck, extra rules included, takes about 35 minutes
# on this 16 mm2 die.
patience = 6
design = "designs/tlc.json"

[files]
synth = "build/tlc/synth.v"
def   = "build/tlc/8_eco.def"
gds   = "build/tlc/tlc.gds"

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

[[macro]]
name = "tlc_slice"
lef = "build/tlc_slice/views/tlc_slice.lef"
gds = "build/tlc_slice/tlc_slice.gds"
report = "build/signoff/tlc_slice/report.json"
lib = { slow = "build/tlc_slice/views/tlc_slice_slow.lib", typical = "build/tlc_slice/views/tlc_slice_typ.lib", fast = "build/tlc_slice/views/tlc_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tlc/tlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlc/tlc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tlc/tlc_bist.sdc"]

# Ports the specification gives no budget: test ports, and every port in
# shift mode, get 40% of their clock's period (constraints/tlc/tlc.sdc)
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "bist"]
reason = "outside reset pins, each synchronized by two flops in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.core_ack"]
reason = "request and acknowledgement flags of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_file.core_rdata"]
reason = "held stable while the flag that qualifies them is up"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched by place into chains 20 to 28 at global placement; chains 0 to 19 pass through the partitions, whose scan is in their netlist"

# Activity for power: the sustained window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Faults planted in a copy of the design: the host run must catch each
[[fault]]
patch = "tests/faults/race_not_held.patch"
fails = "bench:run/test=host"

[[fault]]
patch = "tests/faults/load_not_held.patch"
fails = "bench:run/test=host"

[[fault]]
patch = "tests/faults/phases_repeat_133.patch"
fails = "bench:run/test=host"
