# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# floorplan, placement and the later layout stages
PNR := laypnr
PNR_RUN = $(PNR) -exit

# a new tool version runs every stage again
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version
