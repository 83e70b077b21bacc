# Tool commands for the Makefile

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout, from floorplan to placement
LAYOUT = laypnr -exit -no_init -threads $(NUM_THREADS)

# Simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
