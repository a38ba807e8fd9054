# synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route
LAYOUT_CMD = laypnr -exit -no_splash -threads $(NUM_THREADS)

# simulation, four-state, compiled and run at once
SIM_CMD = poppy sim

# equivalence
EQUIV_CMD = eqcheck --config

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
