# project checks of the layout, the scan chains, reset in four states and the receive latency
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
OPENROAD ?= openroad

CHECK_DIR ?= build/checks
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan/smd_slice.def
CHECK_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/eco/smd_slice.def $(FLOW_DIR)/route/smd_slice.def) $(FLOW_DIR)/place/smd_slice.def)
CHECK_SPEF ?= $(firstword $(wildcard $(FLOW_DIR)/eco/smd_slice.spef $(FLOW_DIR)/route/smd_slice.spef))
CHECK_SYNTH ?= $(FLOW_DIR)/synth/smd_slice.v
CHECK_RTL ?= $(sort $(wildcard rtl/*.sv))
CHECK_NETLIST ?= $(CHECK_DIR)/netlists/$(subst /,_,$(basename $(CHECK_DEF))).v
CHECK_CHAINS ?= $(basename $(CHECK_NETLIST))_chains.f
CHECK_CASES ?= tests/cases/workload
CHECK_RESET_CYCLES ?= 1 6

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(addprefix $(CHECK_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v
CHECK_SRAMS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

# layout scripts in openroad, four threads
CHECK_LAYOUT = NUM_CORES=4 PLATFORM_DIR=$(CHECK_PLATFORM) SDC_FILE=constraints/func.sdc CHECK_DEF=$(CHECK_DEF) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit

# four-state simulation from unknown, kit cell models without timing
CHECK_SIM := poppy
CHECK_SIM_RUN = $(CHECK_SIM) sim -nospecify --threads 4

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS := check-floorplan check-scan check-scan-shift check-xreset check-rx-latency check-slvt check-recursion

.PHONY: check-all $(CHECKS) check-xreset-run check-recursion-grade

CHECK_LINES := ^FAIL|^ERROR|^Error|error:|check: (PASS|FAIL)

# A check passes only when its command ends with 0 and prints its PASS line.
define check_log
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): $(CHECK_DIR)/$(1).log"
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	if grep -qE '$(CHECK_LINES)' $(CHECK_DIR)/$(1).log; then grep -E '$(CHECK_LINES)' $(CHECK_DIR)/$(1).log | head -40; \
	else tail -5 $(CHECK_DIR)/$(1).log; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'check: PASS' $(CHECK_DIR)/$(1).log; then echo "$(1): FAIL"; exit 1; fi
endef

check-all:
	@status=0; for check in $(CHECKS); do $(CHECK_MAKE) $$check || status=1; done; exit $$status

check-floorplan:
	$(call check_log,floorplan,python3 checks/floorplan_check.py --def $(CHECK_DEF) \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) $(addprefix --lef ,$(CHECK_LEFS)))

# the netlist of the layout, written again when the layout changes
$(CHECK_NETLIST): $(CHECK_DEF) checks/write_netlist.tcl checks/read_layout.tcl flow/setup.tcl
	@mkdir -p $(@D)
	@echo "netlist: $(@D)/netlist.log"
	@CHECK_NETLIST=$@ $(CHECK_LAYOUT) checks/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

check-scan: $(CHECK_NETLIST)
	$(call check_log,scan,python3 checks/scan_check.py $(CHECK_NETLIST) --chains-out $(CHECK_CHAINS))

$(CHECK_CELLS): checks/cell_models.py
	python3 checks/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $@

check-scan-shift: check-scan $(CHECK_CELLS)
	$(call check_log,scan_shift,$(CHECK_SIM_RUN) --top scan_shift_tb $(CHECK_CELLS) $(CHECK_NETLIST) \
	  checks/scan_shift_tb.sv -f $(CHECK_CHAINS))

# the RTL, then the synthesized netlist, each after a one-cycle and a longer reset
check-xreset: $(CHECK_CELLS)
	@status=0; \
	for design in rtl $(if $(CHECK_SYNTH),synth); do \
	  if [ $$design = rtl ]; then files="$(CHECK_RTL)"; else files="$(CHECK_SYNTH)"; fi; \
	  for cycles in $(CHECK_RESET_CYCLES); do \
	    $(CHECK_MAKE) check-xreset-run CHECK_XRESET_NAME=xreset_$${design}_$${cycles} \
	      CHECK_XRESET_FILES="$$files" CHECK_XRESET_CYCLES=$$cycles || status=1; \
	  done; \
	done; exit $$status

check-xreset-run:
	$(call check_log,$(CHECK_XRESET_NAME),$(CHECK_SIM_RUN) --top xreset_tb $(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_XRESET_FILES) checks/xreset_tb.sv \
	  +cases=$(CHECK_CASES) +reset_cycles=$(CHECK_XRESET_CYCLES))

# receive latency in cycles (smd_slice interface, section Flow control and throughput)
CHECK_RX_LATENCY ?= 9

check-rx-latency: $(CHECK_CELLS)
	$(call check_log,rx_latency,$(CHECK_SIM_RUN) --top rx_latency_tb $(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_RTL) \
	  checks/rx_latency_tb.sv +rx_latency=$(CHECK_RX_LATENCY))

check-slvt:
	$(call check_log,slvt,$(CHECK_LAYOUT) checks/slvt_share.tcl)

# at each grade's period
check-recursion:
	@status=0; for grade in $(GRADES); do $(CHECK_MAKE) check-recursion-grade CHECK_GRADE=$$grade || status=1; done; \
	exit $$status

check-recursion-grade:
	$(call check_log,recursion_$(CHECK_GRADE),PERIOD_PS=$(GRADE_PERIOD_$(CHECK_GRADE)) \
	  $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) $(CHECK_LAYOUT) checks/recursion_slack.tcl)
