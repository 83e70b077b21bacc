# Tool commands for the Makefile

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout, from floorplan to placement
LAYOUT = laypnr -exit -no_init -threads $(NUM_THREADS)

# Simulation
SIMULATE = poppy sim

# Equivalence of the placed netlist with the RTL
EQUIVALENCE = bash tools/equivalence.sh
