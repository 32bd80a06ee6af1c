# Tool command lines

THREADS := 4

# Synthesis: script, then netlist, threads and RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one flow script a stage
LAYOUT = laypnr -threads $(THREADS) -exit

# Simulation and equivalence
SIMULATE = poppy sim --threads $(THREADS)
PROVE = eqcheck --threads $(THREADS) --config

# Pictures come from the open tools
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit
