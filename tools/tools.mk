# programs that run the steps, named here alone; README.rst in this folder tells which runs what
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# synthesis by tools/synth.tcl, whose inputs come in the environment
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# the layout flow's steps and the project's own scripts of OpenROAD commands
ORFS_TOOL = OPENROAD_EXE=$(PNR_EXE)

# equivalence of a netlist with the RTL
EQUIV_RUN = bash tools/equivalence.sh
