# equivalence of the last netlist of the flow with the RTL
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
EQ_RTL_FILES ?= $(RTL_FILES)

EQ := eqcheck
EQ_DIR ?= build/eq
EQ_THREADS ?= 4
EQ_WALL_S ?= 900
EQ_RSS_GB ?= 8

# the latest layout database, else the synthesized netlist
EQ_NETLIST_DB ?= $(firstword $(wildcard $(foreach stage,metal_eco eco route cts place,$(FLOW_DIR)/$(stage)/smd_slice.odb)))
EQ_NETLIST ?= $(if $(EQ_NETLIST_DB),$(EQ_DIR)/netlists/$(subst /,_,$(basename $(EQ_NETLIST_DB))).v,$(FLOW_DIR)/synth/smd_slice.v)
EQ_HINTS ?= $(wildcard $(FLOW_DIR)/synth/stages)
EQ_RUN_DIR ?= $(EQ_DIR)/runs/$(subst /,_,$(basename $(patsubst $(EQ_DIR)/netlists/%,%,$(EQ_NETLIST))))

EQ_REFERENCE := $(EQ_DIR)/reference/smd_slice.v
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_256x32.lib

# The RTL ties scan_out low while the layout drives it from the chains, so the
# port leaves the reference and a copy of the netlist. scan_enable is held low.
EQ_SCAN_OUTPUTS := scan_out

.PHONY: eqcheck eqcheck-synth equivalence

# the name that files outside tools/ use
equivalence: eqcheck

eqcheck-synth:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck EQ_NETLIST_DB=

$(EQ_REFERENCE): $(EQ_RTL_FILES) tools/equivalence.mk
	@mkdir -p $(@D)
	@echo "reference: $(@D)/reference.log"
	@gatesyn ref --top smd_slice --threads $(EQ_THREADS) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --findings $(@D)/findings.txt -o $@ $(EQ_RTL_FILES) \
	  > $(@D)/reference.log 2>&1 || { tail -5 $(@D)/reference.log; rm -f $@; exit 1; }

# the netlist of a layout database, without its physical cells
$(EQ_DIR)/netlists/%.v: $(EQ_NETLIST_DB) flow/netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(EQ_NETLIST_DB): $(basename $@).log"
	@NETLIST_DB=$(EQ_NETLIST_DB) NETLIST_FILE=$@ $(PNR_RUN) flow/netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; rm -f $@; exit 1; }

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder of the run with its inputs in in/.
# Only exit 0 passes: 2 is no answer within the budget.
eqcheck: $(EQ_NETLIST) $(EQ_REFERENCE) tools/eqcheck.yaml.in tools/drop_ports.py
	@rm -rf $(EQ_RUN_DIR)
	@mkdir -p $(EQ_RUN_DIR)/in
	@cp $(EQ_REFERENCE) $(EQ_RUN_DIR)/in/reference.v
	@cp $(EQ_REFERENCE).boxes $(EQ_RUN_DIR)/in/reference.v.boxes
	@python3 tools/drop_ports.py --top smd_slice $(addprefix --port ,$(EQ_SCAN_OUTPUTS)) $(EQ_NETLIST) \
	  > $(EQ_RUN_DIR)/in/netlist.v
	@liberty=$$(for file in $(EQ_LIBS); do printf "'%s', " "$$(readlink -f $$file)"; done); \
	hints="$(foreach folder,$(EQ_HINTS),'$$(readlink -f $(folder))')"; \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	  -e "s|@WALL_S@|$(EQ_WALL_S)|" -e "s|@RSS_GB@|$(EQ_RSS_GB)|" tools/eqcheck.yaml.in > $(EQ_RUN_DIR)/job.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, $(EQ_RUN_DIR)/eqcheck.out"
	@run=$$(readlink -f $(EQ_RUN_DIR)); \
	( cd $$run && $(EQ) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	grep -h 'Verdict\|Found difference\|diagnosis' $$run/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400 | head -12; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; print("eqcheck: %.0f s, %d MB" % (r["wall_s"], r["peak_rss_mb"]))' \
	  $$run/report.json 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAIL, exit $$status (only 0 passes)"; exit 1; fi; \
	echo "eqcheck: PASS"
