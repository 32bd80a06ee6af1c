# 140 MHz grade settings

# Folders and constraints
# GRADE_DIR moves the whole build, as for the trial of release 1.1's RTL.
set grade_dir build/grade
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
}
set flow_dir $grade_dir/flow
set netlist $grade_dir/synth/hdm.v
set sdc constraints/hdm-140_func.sdc

# Release 1.0's outline
# The grade replaces release 1.0 in the chip floorplan, so its core keeps
# 399 rows of 5,039 sites whatever its cell area.
set outline_rows 399
set outline_sites 5039

# SRAM clock advance
# The read path is the SRAM's clock to DOUT (up to 6.60 ns at the slow
# corner, 6.93 ns with the late derate) into the register at its pins, which
# leaves too little of 7.142 ns. A branch 1.2 ns ahead of the interface
# registers gives it about 1 ns, while the tightest SRAM input, the stall
# copies' path to A_MEN, keeps over 1.5 ns.
set sram_advance 1.2
