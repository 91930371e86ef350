# programs that run the steps, named here alone; README.rst in this folder tells which runs what
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# synthesis by tools/synth.tcl, whose inputs come in the environment
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# the layout flow's steps and the project's own scripts of OpenROAD commands
# the tree builder's own bound on skew, in ns, joins the flow's CTS_ARGS; without a bound it spends skew on data
# paths. It takes its slew aim from the constraints' clock transition, and builds with buffers alone, since its
# weak inverters behind the clock gates missed that transition at the slow corner.
CTS_TOOL_ARGS := -max_skew 0.15 -no_inverters
ORFS_TOOL = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# equivalence of a netlist with the RTL
EQUIV_RUN = bash tools/equivalence.sh

# register-by-register comparison of two netlists, listing the compare points that differ
CHANGED_RUN = THREADS=$(THREADS) bash tools/changed_points.sh

# the bench of a source tree in the simulator with a checker bound into the design, one run a plusargs entry
BOUND_BENCH_RUN = bash tools/bound_bench.sh
