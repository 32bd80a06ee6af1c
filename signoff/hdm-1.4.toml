# Release 1.4: the ECO-ready 120 MHz block
# Release 1.3's function, ports and abstract at 8.333 ns, with spare cells,
# laid out again in release 1.0's outline with its pins and pin order.
include = "signoff/hdm-1.4.limits.toml"
name = "hdm-1.4"
design = "$design"

# The build folder
[vars]
build = "build/spare"
design = "spare/design.json"

[files]
synth = "$build/synth/hdm.v"
def = "$build/eco/route.def"
gds = "$build/eco/hdm.gds"

# The layout is drawn on the kit's own LEF, whose via rules its DEF names
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's own cell Liberty, the revision that synthesis and layout time with
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/hdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan chain ends in each mode
# The functional budget is the 2.0 ns that the constraints give the core
# chains, which is under a quarter of the period (2.083 ns).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Functional ports keep their budgets while shifting
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["raw_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["raw_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Clock-domain crossings, all inside the output FIFO and the reset logic
[[crossing]]
scheme = "synchroniser"
from = ["framer.fifo.read_gray", "framer.fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, three stages each, so a pointer never reaches the other side ahead of its clear"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset_sync.stage"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.stage[1]", "fabric_reset_sync.stage[1]"]
modes = ["func"]
reason = "each domain's reset reaches the other side's FIFO clear through a synchronizer that asserts and releases on that side's clock"

# Each FIFO word is a register of its own behind its clock gate here, where
# release 1.1 has one array.
[[crossing]]
scheme = "qualified"
from = ["framer.fifo.memory[*].word"]
to = ["framer.loaded_open", "framer.out_tdata", "framer.out_tlast"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Directed arctangent windows, beside the twelve runs of the main bench
[[extra_bench]]
top = "hdm_tb"
files = ["build/eco/src/tb/hdm_stream_checker.sv", "build/eco/src/tb/hdm_tb.sv"]
plusargs = ["+test=arctan"]

# Release 1.0's routed layout, whose outline, pins and pin order release 1.4 keeps
[frozen]
start = "build/flow/route.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 1.4 takes release 1.3's place in the chip floorplan without change, so its outline, pin shapes and pin order are release 1.0's, which releases 1.1 and 1.3 kept"
