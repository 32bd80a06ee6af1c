# Tool command lines

THREADS := 4

# Synthesis: script, then netlist, threads and RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one flow script a stage
LAYOUT = laypnr -threads $(THREADS) -exit

# Clock tree options of the layout tool
# With -latency_as_skew the tree builder turns a latency set on a clock pin
# into a branch that leads the registers by that much, and drops the setting.
export CTS_OPTIONS := -latency_as_skew

# Simulation
SIMULATE = poppy sim --threads $(THREADS)

# Equivalence: synthesis netlist for its stages, netlist, work folder, RTL files
# The thread count goes into the job file, since eqcheck refuses --threads
# beside --config.
EQUIVALENCE = bash tools/equivalence.sh $(THREADS)

# Pictures come from the open tools
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# Extraction for the hand-off views runs in the open tools, as at sign-off,
# since the layout tool's own extraction gave 3.3% more capacitance and
# optimistic hold at the block's outputs
EXTRACT = openroad -no_splash -threads $(THREADS) -exit

# Timer of the small top that checks the hand-off views
TIMER = $(LAYOUT)

# Netlist change of the ECO stage: a script sourced by flow/eco.tcl that has
# the routed database take on the ECO netlist
export ECO_TAKE_ON := tools/eco_take_on.tcl

# Simulator option that writes a VCD of the whole design, for the power
# breakdown's activity
SIMULATE_DUMP = -vcd

# Clock tree options of release 1.4
# -max_skew bounds all skew of the tree, which the builder otherwise spends
# on timing. A bound of 0.15 ns or less gave 0.212 ns of skew in the routed
# layout but doubled the clock buffers' power, 51.17 mW in all against the
# limit of 49.5 mW, so the bound is 0.2 ns, which the tree meets as built.
SPARE_CTS_OPTIONS := -latency_as_skew -max_skew 0.2

# Wire estimates of release 1.4's tree and routing stages, from the
# extraction rules
SPARE_ESTIMATE_RULES := tools/estimate_rules.tcl
