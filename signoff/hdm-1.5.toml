# Release 1.5: the restart flag as a metal-only ECO
# Release 1.4's routed layout with the restart flag and interface revision in
# the status response, made by reconnecting spare cells in metal and vias.
include = "signoff/hdm-1.5.limits.toml"
name = "hdm-1.5"
design = "$design"

# The build folder
[vars]
build = "build/metal"
design = "metal/design.json"

# The synthesis of the patched RTL is the reference of the equivalence check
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

# Directed arctangent windows and the directed restart case, with and
# without output backpressure, beside the twelve runs of the main bench
[[extra_bench]]
top = "hdm_tb"
files = ["build/metal/src/tb/hdm_stream_checker.sv", "build/metal/src/tb/hdm_tb.sv"]
plusargs = ["+test=arctan", "+test=restart", "+test=restart_backpressure +seed=1", "+test=restart_backpressure +seed=2"]

# Release 1.4's routed layout, whose cells, fill, clock tree, pins and outline
# release 1.5 keeps
[frozen]
start = "build/spare/eco/route.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.5 is a metal-only change of release 1.4, so a chip of release 1.4 needs new metal and via masks only, and its clock tree, pins and outline stay as the chip floorplan has them"

# The change moves no cell and routes only the nets whose pins it changes:
# 22 nets that its spares join and the 22 ties whose inputs it takes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44
