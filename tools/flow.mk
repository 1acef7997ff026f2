# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# floorplan, placement and the later layout stages; the clock tree stage
# sources the builder's own options
PNR := laypnr
CLOCK_TREE_HOOK := tools/clock_tree.tcl
PNR_RUN = CLOCK_TREE_TCL=$(CLOCK_TREE_HOOK) $(PNR) -exit

# a new tool version runs every stage again
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version

# cell count of each unit, from a synthesis that keeps the module boundaries
unit-cells:
	@mkdir -p build/units
	KEEP_UNITS=1 REPORTS_DIR=build/units $(SYNTH_RUN) build/units $(RTL_FILES) > build/units/synth.log 2>&1
	@grep -E "^(cells|registers|area|worst)" build/units/synth_results.txt

# the router's hook: the codeword bus on M6, by the layout tool's own commands
ROUTE_HOOK := tools/codeword_route.tcl
ROUTE_RUN = PRE_GLOBAL_ROUTE_TCL=$(ROUTE_HOOK) $(PNR) -exit


# the functional ECO's timing repair, with the layout tool's options that keep
# the start's cells in place
ECO_REPAIR_HOOK := tools/eco_repair.tcl
ECO_RUN = ECO_REPAIR_TCL=$(ECO_REPAIR_HOOK) $(ROUTE_RUN)
