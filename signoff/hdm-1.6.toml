# Release 1.6: the memory self-test
# Release 1.4's block with release 1.5's restart flag in its RTL and a memory
# self-test of the eight SRAMs, laid out again in release 1.4's outline with
# its pins and pin order.
include = "signoff/hdm-1.6.limits.toml"
name = "hdm-1.6"
design = "$design"

# The build folder
[vars]
build = "build/memtest"
design = "memtest/design.json"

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

# The SRAM's model takes the fault of a run's plus-arguments at its BIST port
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "memtest/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.v"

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

# Directed arctangent windows and release 1.5's directed restart case, with
# and without output backpressure, beside the twelve runs of the main bench
[[extra_bench]]
top = "hdm_tb"
files = ["build/memtest/src/tb/hdm_stream_checker.sv", "build/memtest/src/tb/hdm_tb.sv"]
plusargs = ["+test=arctan", "+test=restart", "+test=restart_backpressure +seed=1", "+test=restart_backpressure +seed=2"]

# Release 1.4's final routed layout, whose outline, pins and pin order
# release 1.6 keeps
[frozen]
start = "build/spare/eco/route.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.6 takes release 1.4's place in the chip floorplan without change, so its outline, pin shapes and pin order are release 1.4's, which are release 1.0's. Its cells and wiring are laid out anew"
