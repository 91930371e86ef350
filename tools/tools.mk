# programs that run the steps, named here alone; README.rst in this folder tells which runs what
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# synthesis by tools/synth.tcl, whose inputs come in the environment
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# the layout flow's steps and the project's own scripts of OpenROAD commands
# the tree builder's own bounds on skew and on the slew at register clock pins, in ns, join the flow's CTS_ARGS;
# without a bound it spends skew on data paths
CTS_TOOL_ARGS := -max_skew 0.15 -max_slew 0.15
ORFS_TOOL = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# equivalence of a netlist with the RTL
EQUIV_RUN = bash tools/equivalence.sh
