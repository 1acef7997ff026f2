include tools/flow.mk
include tools/checks.mk
include tools/equivalence.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
PYTHON_EXE ?= python3

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NUM_CORES := 8
export RESULTS_DIR := $(FLOW_DIR)
export REPORTS_DIR := $(FLOW_DIR)/reports
export SDC_FILE := constraints/func.sdc

# The layout is closed at 666 ps and signed off at two grades, each named after
# its sign-off configuration. What depends on the period runs at both.
export PERIOD_PS ?= 666
GRADES := smd_slice smd_slice_1g5
GRADE_PERIOD_smd_slice := 709
GRADE_PERIOD_smd_slice_1g5 := 666

LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

.PHONY: synth floorplan place cts route gds eco metal-eco flow-gate clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth/smd_slice.v
floorplan: $(FLOW_DIR)/floorplan/smd_slice.odb
place: $(FLOW_DIR)/place/smd_slice.odb $(FLOW_DIR)/placed.png

cts: $(FLOW_DIR)/cts/smd_slice.odb
route: $(FLOW_DIR)/route/smd_slice.odb $(FLOW_DIR)/routed.png
eco: $(FLOW_DIR)/eco/smd_slice.odb
metal-eco: $(FLOW_DIR)/metal_eco/smd_slice.odb
gds: $(FLOW_DIR)/final/smd_slice.gds

# stage inputs
# A stage runs again only when the content of one of its inputs changes: its
# stamp holds their hashes and is rewritten only when these differ.
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE)
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/smd_slice.v $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
  views/smd_slice.lef
PLACE_INPUTS := $(FLOW_DIR)/floorplan/smd_slice.odb $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/codeword.tcl flow/spares.tcl flow/reports.tcl
CTS_INPUTS := $(FLOW_DIR)/place/smd_slice.odb $(SDC_FILE) flow/setup.tcl flow/cts.tcl flow/clocks.tcl flow/scan.tcl flow/reports.tcl \
  $(CLOCK_TREE_HOOK)
ROUTE_INPUTS := $(FLOW_DIR)/cts/smd_slice.odb $(SDC_FILE) flow/setup.tcl flow/route.tcl flow/codeword.tcl flow/margins.tcl flow/clocks.tcl flow/reports.tcl \
  flow/final_reports.tcl $(ROUTE_HOOK)
ECO_INPUTS := $(FLOW_DIR)/route/smd_slice.odb $(SDC_FILE) flow/setup.tcl flow/eco.tcl flow/codeword.tcl flow/margins.tcl flow/clocks.tcl flow/reports.tcl \
  flow/final_reports.tcl $(ROUTE_HOOK) flow/gate.py
METAL_ECO_CHANGE ?= $(sort $(wildcard eco/metal_*.tcl))
METAL_ECO_INPUTS := $(FLOW_DIR)/eco/smd_slice.odb $(FLOW_DIR)/eco/smd_slice.def $(FLOW_DIR)/eco/smd_slice.spef \
  eco/start.sha256 $(SDC_FILE) flow/setup.tcl flow/metal_eco.tcl flow/clocks.tcl flow/codeword.tcl flow/reports.tcl \
  flow/final_reports.tcl flow/views_recursion.tcl $(METAL_ECO_CHANGE)
GDS_INPUTS := $(FLOW_DIR)/eco/smd_slice.def flow/gds.py

# The stamp also holds the hash of the stage's recipe, as make expands it, and
# the period, so that a changed rule, tool variable or period runs the stage again.
define stamp
	$(shell mkdir -p $(@D))
	$(file >$@.recipe,$(recipe_$(notdir $@)))
	@{ sha256sum $(filter-out FORCE,$^) $@.recipe; echo "PERIOD_PS $(PERIOD_PS)"; $(TOOL_VERSIONS); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth: $(SYNTH_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/place: $(PLACE_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/cts: $(CTS_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/route: $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/eco: $(ECO_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/metal_eco: $(METAL_ECO_INPUTS) FORCE
	$(stamp)
$(STAMP_DIR)/gds: $(GDS_INPUTS) FORCE
	$(stamp)

# each stage logs its output and its run time
define run
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "$(1): $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
endef

# stage recipes, used by their rules and hashed into their stamps
recipe_synth = $(call run,synth,$(SYNTH_RUN) $(FLOW_DIR) $(RTL_FILES))
recipe_floorplan = $(call run,floorplan,$(PNR_RUN) flow/floorplan.tcl)
recipe_place = $(call run,place,$(PNR_RUN) flow/place.tcl)
recipe_cts = $(call run,cts,$(PNR_RUN) flow/cts.tcl)
recipe_route = $(call run,route,$(ROUTE_RUN) flow/route.tcl)
recipe_eco = $(call run,eco,$(ROUTE_RUN) flow/eco.tcl)
# a change by metal alone on spare cells of the released layout, whose DEF
# must have the hash in eco/start.sha256; the change is a script in eco/
recipe_metal_eco = $(call run,metal_eco,ECO_START=$(FLOW_DIR) ECO_START_HASH=eco/start.sha256 \
  METAL_ECO_DIR=$(FLOW_DIR)/metal_eco METAL_ECO_CHANGE="$(METAL_ECO_CHANGE)" $(PNR) -exit flow/metal_eco.tcl)
# the routed layout with the kit's cell layouts; the SRAMs have none
recipe_gds = $(call run,gds,$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/eco/smd_slice.def --platform $(PLATFORM_DIR) \
  --out $(FLOW_DIR)/final/smd_slice.gds)

$(FLOW_DIR)/synth/smd_slice.v: $(STAMP_DIR)/synth
	$(recipe_synth)

$(FLOW_DIR)/floorplan/smd_slice.odb: $(STAMP_DIR)/floorplan
	$(recipe_floorplan)

$(FLOW_DIR)/place/smd_slice.odb: $(STAMP_DIR)/place
	$(recipe_place)

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/place/smd_slice.odb flow/picture.tcl
	$(call run,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place/smd_slice.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl)

$(FLOW_DIR)/cts/smd_slice.odb: $(STAMP_DIR)/cts
	$(recipe_cts)

$(FLOW_DIR)/route/smd_slice.odb: $(STAMP_DIR)/route
	$(recipe_route)

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/route/smd_slice.odb flow/routed_picture.tcl
	$(call run,routed_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/route/smd_slice.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/routed_picture.tcl)

# The DEF and SPEF come with the database, as one target group, so that make
# sees them renewed in the same run.
# The stage may copy the route stage's SPEF, whose date the copy keeps.
$(FLOW_DIR)/eco/smd_slice.odb $(FLOW_DIR)/eco/smd_slice.def $(FLOW_DIR)/eco/smd_slice.spef &: $(STAMP_DIR)/eco
	$(recipe_eco)
	@touch $(FLOW_DIR)/eco/smd_slice.def $(FLOW_DIR)/eco/smd_slice.spef

$(FLOW_DIR)/metal_eco/smd_slice.odb $(FLOW_DIR)/metal_eco/smd_slice.def $(FLOW_DIR)/metal_eco/smd_slice.spef &: \
  $(STAMP_DIR)/metal_eco
	$(recipe_metal_eco)

$(FLOW_DIR)/final/smd_slice.gds: $(STAMP_DIR)/gds
	@mkdir -p $(@D)
	$(recipe_gds)

# the routed layout against the flow's own bars and signoff/pending
flow-gate: $(FLOW_DIR)/eco/smd_slice.odb
	python3 flow/gate.py --stage eco --results $(FLOW_DIR) --pending signoff/pending

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# continuous integration: the function at both grades, the layout through
# placement and routing, its checks and the routed netlist's equivalence
SIGNOFF ?= signoff
SIGNOFF_VARS = -D flow=$(FLOW_DIR)
CI_DIR := build/ci
CI_LAYOUT_DEF ?= $(FLOW_DIR)/place/smd_slice.def
CI_STEPS := ci-function ci-function-1g5 ci-power-window place ci-early ci-early-1g5 check-floorplan check-scan gds \
  flow-gate equivalence

.PHONY: ci ci-function ci-function-1g5 ci-early ci-early-1g5 ci-power-window check-power-window

ci:
	@sh checks/run_steps.sh $(CI_STEPS)

# coverage and mutants do not depend on the bench's clock, and run at one grade
ci-function:
	$(SIGNOFF) run signoff/smd_slice.toml $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/function/smd_slice

ci-function-1g5:
	$(SIGNOFF) run signoff/smd_slice_1g5.toml $(SIGNOFF_VARS) --only lock,design,bench --out $(CI_DIR)/function/smd_slice_1g5

ci-power-window:
	@$(MAKE) --no-print-directory check-power-window POWER_WINDOW_DIR=$(CI_DIR)/function

# each grade's power window against the sustained traffic of its own workload run
POWER_WINDOW_DIR ?= build/signoff

check-power-window:
	$(call check_log,power_window,python3 checks/power_window.py \
	  $(foreach grade,$(GRADES),--run signoff/$(grade).toml '$(POWER_WINDOW_DIR)/$(grade)/bench/run.test=workload.log'))

ci-early: place
	$(SIGNOFF) run signoff/smd_slice.toml $(SIGNOFF_VARS) --early $(CI_LAYOUT_DEF)

ci-early-1g5: place
	$(SIGNOFF) run signoff/smd_slice_1g5.toml $(SIGNOFF_VARS) --early $(CI_LAYOUT_DEF)

# the whole sign-off of each grade at the release bar, at which nothing may
# stay open: the layout to GDS, the views, the sign-off command at each grade
# and the own checks
.PHONY: signoff record check-release
signoff: gds views
	@status=0; for grade in $(GRADES); do \
	  echo "$(SIGNOFF) run signoff/$$grade.toml $(SIGNOFF_VARS) --release --out build/signoff/$$grade"; \
	  $(SIGNOFF) run signoff/$$grade.toml $(SIGNOFF_VARS) --release --out build/signoff/$$grade || status=1; \
	done; exit $$status
	@$(MAKE) --no-print-directory check-release

check-release:
	@$(MAKE) -k --no-print-directory check-all check-views check-abutment check-power-window

# renews both grades' rows of runs/signoff.csv from whole runs; commit the file afterwards
record: gds views
	@status=0; for grade in $(GRADES); do \
	  echo "$(SIGNOFF) run signoff/$$grade.toml $(SIGNOFF_VARS) --record --out build/signoff/record/$$grade"; \
	  $(SIGNOFF) run signoff/$$grade.toml $(SIGNOFF_VARS) --record --out build/signoff/record/$$grade || status=1; \
	done; exit $$status

# the nets that the metal-only ECO changed, against its start, and a picture
# of them; the picture needs the layout viewer's window, drawn off screen
.PHONY: net-changes
net-changes: $(FLOW_DIR)/metal_eco/net_changes.txt

$(FLOW_DIR)/metal_eco/net_changes.txt $(FLOW_DIR)/metal_eco/changed_nets.txt &: $(FLOW_DIR)/eco/smd_slice.def \
  $(FLOW_DIR)/metal_eco/smd_slice.def flow/net_changes.py
	python3 flow/net_changes.py --start $(FLOW_DIR)/eco/smd_slice.def --final $(FLOW_DIR)/metal_eco/smd_slice.def \
	  --out $(FLOW_DIR)/metal_eco/net_changes.txt --nets $(FLOW_DIR)/metal_eco/changed_nets.txt

$(FLOW_DIR)/metal_eco.png: $(FLOW_DIR)/metal_eco/changed_nets.txt flow/eco_picture.tcl
	$(call run,eco_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/metal_eco/smd_slice.def \
	  PICTURE_NETS=$< PICTURE_PNG=$@ $(OPENROAD) -gui -no_init flow/eco_picture.tcl)

# the small pictures committed under runs/, reduced from the flow's own
.PHONY: pictures
pictures: place route
	convert $(FLOW_DIR)/placed.png -resize 600x -colors 32 runs/placed.png
	convert $(FLOW_DIR)/routed.png -resize 600x -colors 48 runs/routed.png

# hand-off views of the final layout, and the views read back as the top will
VIEWS_LAYOUT ?= $(FLOW_DIR)/eco
VIEWS_GDS ?= $(FLOW_DIR)/final/smd_slice.gds
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS := $(addprefix $(VIEWS_DIR)/smd_slice,.gds .lef _SS.lib _TT.lib _FF.lib _shift_SS.lib _shift_TT.lib _shift_FF.lib \
  .v _pg.v _maxrc.spef _nomrc.spef _minrc.spef _shift_SS.sdc _shift_FF.sdc) \
  $(foreach grade,$(GRADES),$(addprefix $(VIEWS_DIR)/$(grade),_func_SS.sdc _func_FF.sdc _recursion.rpt))
VIEWS_INPUTS := $(VIEWS_LAYOUT)/smd_slice.odb $(addprefix $(VIEWS_DIR)/smd_slice_,maxrc.spef nomrc.spef minrc.spef) \
  $(SDC_FILE) flow/setup.tcl flow/views.tcl flow/views_head.tcl
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) $(PNR_RUN) flow/views.tcl

# the views' logs stay with the views, and not with the stages they are made from
$(VIEWS): private LOG_DIR = $(VIEWS_DIR)/logs

.PHONY: views check-views check-views-grade check-abutment pin-table

views: $(VIEWS)

# parasitics as sign-off extracts them, in openroad, which reads the DEF
$(addprefix $(VIEWS_DIR)/smd_slice_,maxrc.spef nomrc.spef minrc.spef) &: $(VIEWS_LAYOUT)/smd_slice.def flow/setup.tcl \
  flow/views_parasitics.tcl flow/views_head.tcl
	$(call run,views_parasitics,VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) $(OPENROAD) -no_init -no_splash \
	  -threads $(NUM_CORES) -exit flow/views_parasitics.tcl)

# the SS session also writes the views that need no corner
$(addprefix $(VIEWS_DIR)/smd_slice,_SS.lib .lef .v _pg.v) &: $(VIEWS_INPUTS) flow/views_layout.tcl
	$(call run,views_SS,VIEWS_CORNER=slow $(VIEWS_RUN))

# the recursion report of each grade, at SS and at its period
$(VIEWS_DIR)/%_recursion.rpt: $(VIEWS_INPUTS) flow/views_recursion.tcl
	$(call run,views_$*_recursion,PERIOD_PS=$(GRADE_PERIOD_$*) VIEWS_NAME=$* VIEWS_REPORT=recursion VIEWS_CORNER=slow \
	  $(VIEWS_RUN))

$(VIEWS_DIR)/smd_slice_TT.lib: $(VIEWS_INPUTS)
	$(call run,views_TT,VIEWS_CORNER=typical $(VIEWS_RUN))

$(VIEWS_DIR)/smd_slice_FF.lib: $(VIEWS_INPUTS)
	$(call run,views_FF,VIEWS_CORNER=fast $(VIEWS_RUN))

# models of mode shift, from its own SDC
$(addprefix $(VIEWS_DIR)/smd_slice_shift_,SS.lib TT.lib FF.lib): $(VIEWS_DIR)/smd_slice_shift_%.lib: $(VIEWS_INPUTS) \
  constraints/shift.sdc
	$(call run,views_model_shift_$*,SDC_FILE=constraints/shift.sdc VIEWS_CORNER=$(VIEWS_CORNER_$*) $(VIEWS_RUN))

VIEWS_CORNER_SS := slow
VIEWS_CORNER_TT := typical
VIEWS_CORNER_FF := fast

# SDC of one mode and corner, in openroad on the DEF. Each has a session of its
# own, because a second SDC could not replace the first one's port delays.
# Mode func has views at each grade's period, mode shift one set for both.
VIEWS_SDC_INPUTS := $(VIEWS_LAYOUT)/smd_slice.def $(VIEWS_DIR)/smd_slice_maxrc.spef $(VIEWS_DIR)/smd_slice_minrc.spef \
  constraints/func.sdc constraints/shift.sdc flow/setup.tcl flow/views.tcl flow/views_head.tcl
views_sdc = $(call run,views_$(1)_$(2)_$(3),PERIOD_PS=$(GRADE_PERIOD_$(1)) VIEWS_NAME=$(1) VIEWS_SDC=constraints/$(2).sdc \
  VIEWS_CORNER=$(subst SS,slow,$(subst FF,fast,$(3))) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/views.tcl)

$(VIEWS_DIR)/smd_slice_func_%.sdc: $(VIEWS_SDC_INPUTS)
	$(call views_sdc,smd_slice,func,$*)

$(VIEWS_DIR)/smd_slice_1g5_func_%.sdc: $(VIEWS_SDC_INPUTS)
	$(call views_sdc,smd_slice_1g5,func,$*)

$(VIEWS_DIR)/smd_slice_shift_%.sdc: $(VIEWS_SDC_INPUTS)
	$(call views_sdc,smd_slice,shift,$*)

# the GDS as the gds target streams it; the SRAMs have no layout in the kit
$(VIEWS_DIR)/smd_slice.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# every SDC view on its own and the block's own timing, flat, then the LEF and
# the models behind a wrapper, in two sessions, at each grade
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS = PERIOD_PS=$(GRADE_PERIOD_$(CHECK_GRADE)) CHECK_VIEWS_GRADE=$(CHECK_GRADE) VIEWS_DIR=$(CHECK_VIEWS_DIR) \
  CHECK_DIR=$(CHECK_DIR) $(CHECK_LAYOUT) checks/views_readback.tcl

check-views: $(VIEWS)
	@status=0; for grade in $(GRADES); do $(CHECK_MAKE) check-views-grade CHECK_GRADE=$$grade || status=1; done; \
	exit $$status

check-views-grade:
	$(call check_log,views_readback_$(CHECK_GRADE),CHECK_VIEWS_PART=block $(CHECK_VIEWS) && \
	  CHECK_VIEWS_PART=model $(CHECK_VIEWS))

# Two slices side by side: the LEF abstract and the final layout at the seam,
# then the seam's timing by the models and flat. The hold bound is in tenths
# of a ps, as the integration notes give it (section Port budgets).
ABUTMENT_BOUND_PS ?= 524
ABUTMENT_DEF ?= $(VIEWS_LAYOUT)/smd_slice.def

check-abutment: $(VIEWS)
	$(call check_log,abutment_layout,python3 checks/abutment_layout.py --lef $(CHECK_VIEWS_DIR)/smd_slice.lef \
	  --def $(ABUTMENT_DEF) --tech-lef $(firstword $(CHECK_LEFS)) $(addprefix --cell-lef ,$(wordlist 2,9,$(CHECK_LEFS))))
	$(call check_log,abutment_timing,VIEWS_DIR=$(CHECK_VIEWS_DIR) CHECK_DIR=$(CHECK_DIR) \
	  PLATFORM_DIR=$(CHECK_PLATFORM) GRADE_PERIODS="$(foreach grade,$(GRADES),$(GRADE_PERIOD_$(grade)))" \
	  ABUTMENT_BOUND_PS=$(ABUTMENT_BOUND_PS) $(OPENROAD) -no_init -no_splash -threads 4 -exit checks/abutment_timing.tcl)

# the pin table of the integration notes, from the final DEF
pin-table: $(VIEWS_LAYOUT)/smd_slice.def
	python3 flow/pin_table.py --def $< --doc doc/integration.rst

# power by group from a sign-off run, with leakage at SS and FF
POWER_DEF ?= $(VIEWS_LAYOUT)/smd_slice.def
POWER_SIGNOFF ?= build/signoff/smd_slice/power
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/../activity/activity.tcl
POWER_NETLIST ?= $(VIEWS_DIR)/smd_slice.v
POWER_DIR ?= build/power
POWER_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: power-groups
power-groups: $(POWER_DIR)/groups.txt

$(POWER_DIR)/leakage_%.tsv: $(POWER_NETLIST) flow/leakage.tcl
	@mkdir -p $(@D)
	CORNER=$* NETLIST=$(POWER_NETLIST) TOP=smd_slice OUT=$@ sta -no_splash -threads 1 -exit flow/leakage.tcl \
	  > $(@D)/leakage_$*.log 2>&1 || { tail -5 $(@D)/leakage_$*.log; exit 1; }
	@tail -1 $(@D)/leakage_$*.log

$(POWER_DIR)/groups.txt: $(POWER_DEF) $(POWER_SIGNOFF)/instances.tsv $(POWER_ACTIVITY) $(POWER_DIR)/leakage_SS.tsv \
  $(POWER_DIR)/leakage_FF.tsv flow/power_groups.py
	python3 flow/power_groups.py --def $(POWER_DEF) --power $(POWER_SIGNOFF)/instances.tsv --activity $(POWER_ACTIVITY) \
	  $(addprefix --lef ,$(POWER_LEFS)) --leakage SS=$(POWER_DIR)/leakage_SS.tsv --leakage FF=$(POWER_DIR)/leakage_FF.tsv \
	  --stated-sram --out $@ --figures $(POWER_DIR)/groups_figures.txt

# Static drop by region and layer on the final layout, with a sign-off run's
# instance power: each case solves the grid again with the named layers
# nearly ideal, so that the drop they carry shows as the difference. The maps
# are drawn from the case as built.
IR_SIGNOFF ?= build/signoff/smd_slice
IR_DIR ?= build/ir
IR_DEF ?= $(VIEWS_LAYOUT)/smd_slice.def
IR_CASES := built rails stack m5 upper mesh
IR_LAYERS_built :=
IR_LAYERS_rails := M1 V1 M2
IR_LAYERS_stack := V2 V3 V4
IR_LAYERS_m5 := M5
IR_LAYERS_upper := V5 M6 V6 M7 V7
IR_LAYERS_mesh := M8 V8 M9
IR_LABEL_built := as built
IR_LABEL_rails := M1, V1, M2
IR_LABEL_stack := V2 to V4
IR_LABEL_m5 := M5
IR_LABEL_upper := V5 to V7, M6, M7
IR_LABEL_mesh := M8, V8, M9

.PHONY: ir-report grid-tracks

$(IR_DIR)/%/VSS.voltage.csv: $(IR_DEF) $(IR_SIGNOFF)/power/instances.tsv flow/ir_map.tcl
	@mkdir -p $(@D)
	IR_IDEAL="$(IR_LAYERS_$*)" IR_SOURCE=FULL IR_NETS="VDD VSS" IR_DEF=$(IR_DEF) IR_POWER=$(IR_SIGNOFF)/power/instances.tsv \
	  IR_OUT=$(@D) $(OPENROAD) -no_init -no_splash -exit flow/ir_map.tcl > $(@D)/ir_map.log 2>&1 \
	  || { tail -5 $(@D)/ir_map.log; exit 1; }

ir-report: $(foreach case,$(IR_CASES),$(IR_DIR)/$(case)/VSS.voltage.csv) flow/ir_report.py
	python3 flow/ir_report.py --def $(IR_DEF) $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_256x32.lef) \
	  $(foreach case,$(IR_CASES),--case "$(IR_LABEL_$(case))=$(IR_DIR)/$(case)") --out $(IR_DIR)/report.txt --map $(IR_DIR)/drop

# the signal tracks that the supply grid takes on each layer
grid-tracks: $(IR_DIR)/tracks.txt

$(IR_DIR)/tracks.txt: $(IR_DEF) flow/grid_tracks.tcl
	@mkdir -p $(@D)
	TRACKS_DEF=$(IR_DEF) TRACKS_OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/grid_tracks.tcl > $(@D)/tracks.log 2>&1 \
	  || { tail -5 $(@D)/tracks.log; exit 1; }

# The functional ECO stage, for a change to a released layout: the patches in
# eco/ go to a copy of the sources, the copy is synthesized, and the changed
# registers' new fan-in is copied into the routed layout in build/flow, whose
# DEF must match the hash in eco/start.sha256. It is not part of a release
# build, and signs off with a configuration of its own that has a [frozen]
# table against that layout.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(RTL_FILES) $(sort $(wildcard model/*.py)) tests/gen_cases.py \
  $(sort $(wildcard tb/*.sv tb/models/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START ?= $(FLOW_DIR)
ECO_START_HASH ?= eco/start.sha256
ECO_LIBS = $(EQ_LIBS)

# as run, with the ECO's own logs
define eco_run
	@mkdir -p $(ECO_DIR)/logs
	@echo "$(1): $(ECO_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt
endef

.PHONY: eco-source eco-synth functional-eco eco-gds

eco-source: $(ECO_SRC)/design.json

$(ECO_STAMPS)/source: $(ECO_SOURCES) $(ECO_PATCHES) eco/design.py FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/source
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no patch in eco/"; exit 1; fi
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON_EXE) $(ECO_SRC)/tests/gen_cases.py
	$(PYTHON_EXE) eco/design.py --src $(ECO_SRC) $(ECO_SRC)/design.json > $@.new
	mv $@.new $@

$(ECO_RTL_FILES): $(ECO_SRC)/design.json

# the new RTL, synthesized as the release was
eco-synth: $(ECO_DIR)/synth/smd_slice.v

$(ECO_STAMPS)/synth: $(ECO_SRC)/design.json $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) FORCE
	$(stamp)

$(ECO_DIR)/synth/smd_slice.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_run,synth,REPORTS_DIR=$(ECO_DIR)/reports $(SYNTH_RUN) $(ECO_DIR) $(ECO_RTL_FILES))

# the patch: the new netlist's cones of the changed registers, cut where they
# meet the start layout's logic
$(ECO_DIR)/start/smd_slice.v: $(ECO_START)/eco/smd_slice.odb flow/netlist.tcl
	$(call eco_run,start_netlist,NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) flow/netlist.tcl)

$(ECO_STAMPS)/patch: $(ECO_DIR)/start/smd_slice.v $(ECO_DIR)/synth/smd_slice.v flow/eco_patch.py FORCE
	$(stamp)

$(ECO_DIR)/patch/patch.tcl $(ECO_DIR)/patch/patch.txt &: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_DIR)/patch
	$(call eco_run,patch,$(PYTHON_EXE) flow/eco_patch.py --start $(ECO_DIR)/start/smd_slice.v \
	  --new $(ECO_DIR)/synth/smd_slice.v $(addprefix --lib ,$(ECO_LIBS)) --hold scan_enable=0 \
	  --tcl $(ECO_DIR)/patch/patch.tcl --report $(ECO_DIR)/patch/patch.txt)

# the patch on the routed start, placed beside its logic and routed
functional-eco: $(ECO_DIR)/layout/smd_slice.odb

$(ECO_STAMPS)/layout: $(ECO_DIR)/patch/patch.tcl $(ECO_DIR)/patch/patch.txt $(ECO_START)/eco/smd_slice.odb \
  $(ECO_START)/eco/smd_slice.spef $(ECO_START_HASH) $(SDC_FILE) flow/setup.tcl flow/clocks.tcl flow/codeword.tcl \
  flow/functional_eco.tcl flow/views_recursion.tcl flow/final_reports.tcl $(ROUTE_HOOK) $(ECO_REPAIR_HOOK) FORCE
	$(stamp)

$(ECO_DIR)/layout/smd_slice.odb $(ECO_DIR)/layout/smd_slice.def $(ECO_DIR)/layout/smd_slice.spef &: $(ECO_STAMPS)/layout
	$(call eco_run,functional_eco,ECO_START=$(ECO_START) ECO_DIR=$(ECO_DIR) ECO_START_HASH=$(ECO_START_HASH) \
	  ECO_PATCH_TCL=$(ECO_DIR)/patch/patch.tcl ECO_PATCH_REPORT=$(ECO_DIR)/patch/patch.txt \
	  REPORTS_DIR=$(ECO_DIR)/reports $(ECO_RUN) flow/functional_eco.tcl)

eco-gds: $(ECO_DIR)/layout/smd_slice.gds

$(ECO_DIR)/layout/smd_slice.gds: $(ECO_DIR)/layout/smd_slice.def flow/gds.py
	$(call eco_run,gds,$(PYTHON_EXE) flow/gds.py --def $< --platform $(PLATFORM_DIR) --out $@)
