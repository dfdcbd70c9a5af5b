# leeboard_tr build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS := 8

# Level: leeboard_tr6 (six taps, 256x64 macros), the level in development, or leeboard_tr (three taps, 256x32 macros), each in its own build folder
LEVEL ?= leeboard_tr6
ifeq ($(LEVEL),leeboard_tr)
MACRO := fakeram7_256x32
else ifeq ($(LEVEL),leeboard_tr6)
MACRO := fakeram_256x64
else
$(error unknown level $(LEVEL))
endif
export LEVEL MACRO
BUILD_ROOT := build/$(LEVEL)
FLOW_BUILD := $(BUILD_ROOT)/flow
STAMPS := $(FLOW_BUILD)/stamps
OPENROAD := openroad -exit -no_init -threads $(THREADS)
FLOW_ENV := BUILD_DIR=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME)

# Each stage stamp is named after a hash of its inputs' content and of the stamp before it, so a stage reruns exactly when something it reads has changed.
content_hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

RTL_FILES ?= $(sort $(wildcard rtl/tr_*.sv)) rtl/$(LEVEL).sv
RTL_HEADERS := $(sort $(wildcard rtl/*.svh))
# The flow reads only its own constraints file and what that sources, so the sign-off mode files stay out of the stage hashes.
SDC_FILES := $(addprefix constraints/,leeboard_tr_flow.sdc clk_dsp.sdc pclk.sdc scan_clk.sdc environment.sdc \
  adc.sdc equalizer.sdc partner.sdc scheduler.sdc apb.sdc scan.sdc resets.sdc crossings.sdc)
STAGE_COMMON := flow/libraries.tcl flow/common.tcl $(SDC_FILES)

# ---------------------------------------------------------------------------
# Synthesis

# The list lives in flow/common.tcl, and the platform overwrites any list set in the design's own settings.
DONT_USE_CELLS := $(shell sed -n 's/^set dont_use_cells {\(.*\)}$$/\1/p' flow/common.tcl)
SYNTH_HASH := $(call content_hash,$(LEVEL) $(DONT_USE_CELLS) $(RTL_FILES),$(RTL_FILES) $(RTL_HEADERS) flow/config.mk)
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/$(LEVEL)/base

.PHONY: synth
synth: $(STAMPS)/synth-$(SYNTH_HASH)

$(STAMPS)/synth-$(SYNTH_HASH):
	@test -n "$(RTL_FILES)" || { echo "no RTL files found"; exit 1; }
	@mkdir -p $(STAMPS) $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@echo "synthesis of $(words $(RTL_FILES)) files"
	rm -rf $(FLOW_BUILD)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" \
	  LEVEL=$(LEVEL) MACRO=$(MACRO) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  NUM_CORES=$(THREADS) \
	  YOSYS_EXE=$$(command -v yosys) \
	  OPENROAD_EXE=$$(command -v openroad) \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	rm -f $(STAMPS)/synth-*
	touch $@

# ---------------------------------------------------------------------------
# Floorplan

FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),flow/floorplan.tcl flow/level.tcl $(STAGE_COMMON))

.PHONY: floorplan
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(STAMPS)/synth-$(SYNTH_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log
	rm -f $(STAMPS)/floorplan-*
	touch $@

# ---------------------------------------------------------------------------
# Power grid

PDN_HASH := $(call content_hash,$(FLOORPLAN_HASH),flow/pdn.tcl $(STAGE_COMMON))

.PHONY: pdn
pdn: $(STAMPS)/pdn-$(PDN_HASH)

$(STAMPS)/pdn-$(PDN_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log
	rm -f $(STAMPS)/pdn-*
	touch $@

# ---------------------------------------------------------------------------
# Scan flop swap

SCAN_HASH := $(call content_hash,$(PDN_HASH),flow/scan.tcl $(STAGE_COMMON))

.PHONY: scan
scan: $(STAMPS)/scan-$(SCAN_HASH)

$(STAMPS)/scan-$(SCAN_HASH): $(STAMPS)/pdn-$(PDN_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan.log
	rm -f $(STAMPS)/scan-*
	touch $@

# ---------------------------------------------------------------------------
# Placement

GLOBAL_PLACE_HASH := $(call content_hash,$(SCAN_HASH),flow/global_place.tcl flow/scan_chains.tcl flow/clock_walk.tcl $(STAGE_COMMON))
PLACE_HASH := $(call content_hash,$(GLOBAL_PLACE_HASH),flow/place.tcl flow/congestion.tcl flow/layout_image.py $(STAGE_COMMON))

.PHONY: global-place place
global-place: $(STAMPS)/global_place-$(GLOBAL_PLACE_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)

$(STAMPS)/global_place-$(GLOBAL_PLACE_HASH): $(STAMPS)/scan-$(SCAN_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_place.log
	rm -f $(STAMPS)/global_place-*
	touch $@

$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/global_place-$(GLOBAL_PLACE_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log
	$(FLOW_ENV) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(FLOW_BUILD)/logs/congestion.log
	sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_BUILD)/logs/congestion.log > $(FLOW_BUILD)/reports/congestion.rpt
	@test -s $(FLOW_BUILD)/reports/congestion.rpt || { echo "no congestion table in the global route log"; exit 1; }
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_HOME)/platforms/asap7 $(FLOW_BUILD)/5_place.def $(FLOW_BUILD)/reports/place.png $(MACRO)
	rm -f $(STAMPS)/place-*
	touch $@

# ---------------------------------------------------------------------------
# Clock tree

CTS_HASH := $(call content_hash,$(PLACE_HASH),flow/cts.tcl flow/corners.tcl $(STAGE_COMMON))

.PHONY: cts
cts: $(STAMPS)/cts-$(CTS_HASH)

$(STAMPS)/cts-$(CTS_HASH): $(STAMPS)/place-$(PLACE_HASH)
	$(FLOW_ENV) openroad -exit -no_init -threads $(TREE_THREADS) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log
	rm -f $(STAMPS)/cts-*
	touch $@

# ---------------------------------------------------------------------------
# Routing

GLOBAL_ROUTE_HASH := $(call content_hash,$(CTS_HASH),flow/global_route.tcl flow/slew_fix.tcl flow/corners.tcl $(STAGE_COMMON))
ROUTE_HASH := $(call content_hash,$(GLOBAL_ROUTE_HASH),flow/route.tcl $(STAGE_COMMON))

# The detailed router takes most of the run and has the machine to itself, so it gets more threads than the other stages.
ROUTE_THREADS := 12
# The signed-off tree and global route were built at 6 threads, and the repairs in them repeat exactly only at that count.
TREE_THREADS := 6

.PHONY: global-route route
global-route: $(STAMPS)/global_route-$(GLOBAL_ROUTE_HASH)
route: $(STAMPS)/route-$(ROUTE_HASH)

$(STAMPS)/global_route-$(GLOBAL_ROUTE_HASH): $(STAMPS)/cts-$(CTS_HASH)
	$(FLOW_ENV) openroad -exit -no_init -threads $(TREE_THREADS) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_route.log
	rm -f $(STAMPS)/global_route-*
	touch $@

$(STAMPS)/route-$(ROUTE_HASH): $(STAMPS)/global_route-$(GLOBAL_ROUTE_HASH)
	$(FLOW_ENV) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route.log
	rm -f $(STAMPS)/route-*
	touch $@

# ---------------------------------------------------------------------------
# Threshold-voltage recovery

VT_HASH := $(call content_hash,$(ROUTE_HASH),flow/vt_swap.tcl flow/vt_apply.tcl flow/corners.tcl $(STAGE_COMMON))

.PHONY: vt-swap
vt-swap: $(STAMPS)/vt-$(VT_HASH)

$(STAMPS)/vt-$(VT_HASH): $(STAMPS)/route-$(ROUTE_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(FLOW_BUILD)/logs/vt_swap.log
	$(FLOW_ENV) $(OPENROAD) flow/vt_apply.tcl 2>&1 | tee $(FLOW_BUILD)/logs/vt_apply.log
	rm -f $(STAMPS)/vt-*
	touch $@

# ---------------------------------------------------------------------------
# Clock ECO
# The tree is balanced on placement parasitics, and the routed wires move it by several ps. The clock report dumps every clk_dsp sink's arrival and slew at SS and FF on the Vt recovery's database, and flow/clock_eco.tcl chooses pads ahead of early port runs and clusters, takes out pads of late port runs, and moves clock pins of too high slew to a nearer cluster (see its header). Its edits are routed like a timing ECO round and extracted for the first round, which then repairs the timing that they moved. Without an edit the stage keeps the Vt recovery's database and parasitics.
# The clock report itself fails while the tree misses a target (CHK-0032), which is the case this stage is for; any other failure, or a dump without its closing line, stops it.

CLOCK_ECO_HASH := $(call content_hash,$(VT_HASH),flow/clock_eco.tcl flow/eco_reroute.tcl flow/eco_route.tcl flow/eco_extract.tcl scripts/clock_report.tcl flow/corners.tcl $(STAGE_COMMON))
ECO_ROUTE_ATTEMPTS := 6

# Detailed route of an ECO's placed database: (name, placed database, routed database, stage hash)
# The route can stop with DRT-1231 on a pin of a net that the round did not touch. Each such pin goes into the round's access-pin list and the route runs again from the same placed database with that pin's whole net rerouted; a pin that comes back, or more than ECO_ROUTE_ATTEMPTS attempts in one run of the stage, stops the stage.
# The list is named by the stage's hash and kept when the stage starts again with the same inputs, since the placed database and the pins that the router then stops on are the same, and each attempt takes about an hour at leeboard_tr6. A list of other inputs is removed.
define eco_route_attempts
	pins=$(FLOW_BUILD)/$(1)_access_pins-$(4).txt; \
	find $(FLOW_BUILD) -maxdepth 1 -name '$(1)_access_pins*.txt' ! -name '$(1)_access_pins-$(4).txt' -delete; \
	rm -f $(FLOW_BUILD)/logs/$(1)_route_*.log; \
	if test -s $$pins; then echo "$(1) route: the nets of $$(wc -l < $$pins) pins listed by an earlier run with the same inputs are rerouted whole"; fi; \
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(FLOW_BUILD)/logs/$(1)_route_$$attempt.log; \
	  if $(FLOW_ENV) ECO_PLACED=$(2) ECO_OUT=$(3) ECO_PINS=$$pins ECO_DRC=$(FLOW_BUILD)/reports/$(1)_drc.rpt \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $$log; then \
	    echo "$(1) route passed at attempt $$attempt"; break; \
	  fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	  test -n "$$pin" || { echo "the $(1) route failed other than by DRT-1231, see $$log"; exit 1; }; \
	  if test -f $$pins && grep -qxF "$$pin" $$pins; then echo "DRT-1231 again on $$pin after its net was rerouted"; exit 1; fi; \
	  test $$attempt -lt $(ECO_ROUTE_ATTEMPTS) || { echo "the $(1) route still stops with DRT-1231 after $$attempt attempts"; exit 1; }; \
	  printf '%s\n' "$$pin" >> $$pins; \
	  echo "DRT-1231 on $$pin: its net is rerouted in attempt $$((attempt + 1))"; \
	done
endef

.PHONY: clock-eco
clock-eco: $(STAMPS)/clock_eco-$(CLOCK_ECO_HASH)

$(STAMPS)/clock_eco-$(CLOCK_ECO_HASH): $(STAMPS)/vt-$(VT_HASH)
	rm -f $(FLOW_BUILD)/clock_eco_SS.tsv $(FLOW_BUILD)/clock_eco_FF.tsv
	for corner in SS FF; do \
	  CORNER=$$corner REPORT_DB=$(FLOW_BUILD)/7_3_vt.odb REPORT_FILE=$(FLOW_BUILD)/reports/clock_eco_before_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	    CLOCK_DUMP=$(FLOW_BUILD)/clock_eco_$$corner.tsv openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/logs/clock_eco_report_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
	  log=$(FLOW_BUILD)/logs/clock_eco_report_$$corner.log; \
	  if grep -q "^\[ERROR" $$log && ! grep -q "^\[ERROR CHK-0032\]" $$log; then echo "the clock report at $$corner failed, see $$log"; exit 1; fi; \
	  grep -q "^end	" $(FLOW_BUILD)/clock_eco_$$corner.tsv || { echo "the clock dump at $$corner is incomplete, see $$log"; exit 1; }; \
	done
	$(FLOW_ENV) CLOCK_ECO_IN=$(FLOW_BUILD)/7_3_vt.odb CLOCK_ECO_SS=$(FLOW_BUILD)/clock_eco_SS.tsv CLOCK_ECO_FF=$(FLOW_BUILD)/clock_eco_FF.tsv \
	  CLOCK_ECO_PLACED=$(FLOW_BUILD)/7_3_clock_placed.odb CLOCK_ECO_REPORT=$(FLOW_BUILD)/reports/clock_eco.rpt \
	  $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/clock_eco.log
	if grep -q "^ECO: 0 cells new, resized or moved" $(FLOW_BUILD)/logs/clock_eco.log; then \
	  echo "the clock ECO changed no cell, so it keeps the Vt recovery's database"; \
	  cp $(FLOW_BUILD)/7_3_vt.odb $(FLOW_BUILD)/7_3_clock.odb; cp $(FLOW_BUILD)/7_route.spef $(FLOW_BUILD)/7_3_clock.spef; \
	else \
	  $(call eco_route_attempts,clock_eco,$(FLOW_BUILD)/7_3_clock_placed.odb,$(FLOW_BUILD)/7_3_clock.odb,$(CLOCK_ECO_HASH)); \
	  $(FLOW_ENV) ECO_EXTRACT_DB=$(FLOW_BUILD)/7_3_clock.odb ECO_EXTRACT_SPEF=$(FLOW_BUILD)/7_3_clock.spef \
	    $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/clock_eco_extract.log; \
	fi
	rm -f $(STAMPS)/clock_eco-*
	touch $@

# The clock ECO must refuse a dump without its closing line and one written from another database.
.PHONY: clock-eco-bad
clock-eco-bad: $(STAMPS)/clock_eco-$(CLOCK_ECO_HASH)
	@mkdir -p $(FLOW_BUILD)/reports/bad
	sed '$$d' $(FLOW_BUILD)/clock_eco_SS.tsv > $(FLOW_BUILD)/reports/bad/clock_eco_truncated.tsv
	sed '1s/(sha256 [0-9a-f]*)/(sha256 0000000000000000)/' $(FLOW_BUILD)/clock_eco_FF.tsv > $(FLOW_BUILD)/reports/bad/clock_eco_other.tsv
	for case in "truncated clock_eco_truncated.tsv $(FLOW_BUILD)/clock_eco_FF.tsv FLW-0247" \
	    "other $(FLOW_BUILD)/clock_eco_SS.tsv clock_eco_other.tsv FLW-0243"; do \
	  set -- $$case; \
	  ss=$$2; ff=$$3; \
	  case $$ss in */*) ;; *) ss=$(FLOW_BUILD)/reports/bad/$$ss;; esac; \
	  case $$ff in */*) ;; *) ff=$(FLOW_BUILD)/reports/bad/$$ff;; esac; \
	  log=$(FLOW_BUILD)/logs/clock_eco_bad_$$1.log; \
	  if $(FLOW_ENV) CLOCK_ECO_IN=$(FLOW_BUILD)/7_3_vt.odb CLOCK_ECO_SS=$$ss CLOCK_ECO_FF=$$ff \
	      CLOCK_ECO_PLACED=$(FLOW_BUILD)/reports/bad/clock_eco_placed.odb CLOCK_ECO_REPORT=$(FLOW_BUILD)/reports/bad/clock_eco.rpt \
	      $(OPENROAD) flow/clock_eco.tcl > $$log 2>&1; then \
	    echo "the clock ECO took the $$1 dump"; exit 1; \
	  fi; \
	  grep "$$4" $$log; \
	  echo "the clock ECO refused the $$1 dump, as it must"; \
	done

# ---------------------------------------------------------------------------
# Timing ECO
# Repair of slew, setup and hold on the routed, clock-corrected database, with an incremental route of the changed nets and their neighbours, in two rounds.
# The first round repairs on the clock ECO's extraction. Its new cells' wires are only estimated there, and the route of its hold buffers took 7.4 ps of setup from the pclk to clk_dsp bound (+16.9 ps before the route, +9.5 ps after), so the second round repairs again on the extraction of the first round's route, where every wire is known.
# A round that changes no cell keeps its input database and is not routed: asked to reroute nothing in the closure pass of leeboard_tr6, the router reported 82 M1 to M3 spacing violations on the first round's unchanged wires, which that round's own route had ended with none, and repeated them in every iteration.

ECO_HASH := $(call content_hash,$(CLOCK_ECO_HASH),flow/eco.tcl flow/eco_reroute.tcl flow/eco_route.tcl flow/slew_fix.tcl flow/corners.tcl $(STAGE_COMMON))
ECO2_HASH := $(call content_hash,$(ECO_HASH),flow/eco_extract.tcl flow/eco.tcl flow/eco_reroute.tcl flow/eco_route.tcl flow/slew_fix.tcl flow/corners.tcl $(STAGE_COMMON))

# One ECO round: (name, input database, its parasitics, placed database, routed database, setup margin, hold margin, stage hash)
define eco_round
	$(FLOW_ENV) ECO_IN_DB=$(2) ECO_IN_SPEF=$(3) ECO_PLACED=$(4) ECO_SETUP_MARGIN=$(6) ECO_HOLD_MARGIN=$(7) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
	if grep -q "^ECO: 0 cells new, resized or moved" $(FLOW_BUILD)/logs/$(1).log; then \
	  echo "$(1) changed no cell, so it keeps its input database"; cp $(2) $(5); exit 0; \
	fi; \
	$(call eco_route_attempts,$(1),$(4),$(5),$(8))
endef

.PHONY: eco eco2
eco: $(STAMPS)/eco-$(ECO_HASH)
eco2: $(STAMPS)/eco2-$(ECO2_HASH)

# First round: to 10 ps of setup and 8 ps of hold.
$(STAMPS)/eco-$(ECO_HASH): $(STAMPS)/clock_eco-$(CLOCK_ECO_HASH)
	$(call eco_round,eco,$(FLOW_BUILD)/7_3_clock.odb,$(FLOW_BUILD)/7_3_clock.spef,$(FLOW_BUILD)/7_4_eco_placed.odb,$(FLOW_BUILD)/7_4_eco.odb,10,8,$(ECO_HASH))
	rm -f $(STAMPS)/eco-*
	touch $@

# Second round: to 15 ps of setup, 5 ps above the goal for the moves of its own route, and 4 ps of hold, the goal, so that it adds hold buffers only where the first round's route left less.
$(STAMPS)/eco2-$(ECO2_HASH): $(STAMPS)/eco-$(ECO_HASH)
	$(FLOW_ENV) ECO_EXTRACT_DB=$(FLOW_BUILD)/7_4_eco.odb ECO_EXTRACT_SPEF=$(FLOW_BUILD)/7_4_eco.spef \
	  $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_extract.log
	$(call eco_round,eco2,$(FLOW_BUILD)/7_4_eco.odb,$(FLOW_BUILD)/7_4_eco.spef,$(FLOW_BUILD)/7_5_eco_placed.odb,$(FLOW_BUILD)/7_5_eco.odb,15,4,$(ECO2_HASH))
	rm -f $(STAMPS)/eco2-*
	touch $@

# ---------------------------------------------------------------------------
# Final database and GDS

FINAL_HASH := $(call content_hash,$(ECO2_HASH),flow/finish.tcl $(STAGE_COMMON))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_DIR := $(FLOW_BUILD)/klayout
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: final
final: $(STAMPS)/final-$(FINAL_HASH)

# Stream out a DEF with the cell layouts: (DEF, GDS, log, layer file)
define write_gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(LEVEL) \
	  -rd in_def=$(1) \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(2) \
	  -rd tech_file=$(4) \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3)
endef

# The layer file lists its LEFs relative to the DEF's folder, so it is written beside the DEF. The macro has no layout and stays an empty cell.
$(STAMPS)/final-$(FINAL_HASH): $(STAMPS)/eco2-$(ECO2_HASH)
	$(FLOW_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/finish.log
	mkdir -p $(KLAYOUT_DIR)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(KLAYOUT_DIR)/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_DIR)/asap7.lyt \
	  --lef-files $(KLAYOUT_DIR)/tech.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/$(MACRO).lef \
	  --reference-dir $(FLOW_BUILD)
	$(call write_gds,$(FLOW_BUILD)/final.def,$(FLOW_BUILD)/final.gds,$(FLOW_BUILD)/logs/gds.log,$(KLAYOUT_DIR)/asap7.lyt)
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_HOME)/platforms/asap7 $(FLOW_BUILD)/final.def $(FLOW_BUILD)/reports/final.png $(MACRO)
	rm -f $(STAMPS)/final-*
	touch $@

# ---------------------------------------------------------------------------
# Scan hops and port slack

# Every output-port register must end its chain or feed a scan input within 10 um.
HOPS_OPENROAD := openroad -exit -no_init -threads 2
HOPS_LIMIT_UM := 10
.PHONY: scan-hops scan-hops-bad
scan-hops: final
	HOPS_DB=$(FLOW_BUILD)/final.odb HOPS_SPEF=$(FLOW_BUILD)/final.spef HOPS_REPORT=$(FLOW_BUILD)/reports/scan_hops.rpt \
	  HOPS_LIMIT_UM=$(HOPS_LIMIT_UM) FLOW_HOME=$(FLOW_HOME) \
	  $(HOPS_OPENROAD) scripts/port_scan_hops.tcl > $(FLOW_BUILD)/logs/scan_hops.log 2>&1 || { cat $(FLOW_BUILD)/logs/scan_hops.log; exit 1; }
	cat $(FLOW_BUILD)/reports/scan_hops.rpt

# The same check with a limit of 1 um must fail on the same database.
scan-hops-bad: final
	@echo "scan hop check with a limit of 1 um"
	if HOPS_DB=$(FLOW_BUILD)/final.odb HOPS_SPEF=$(FLOW_BUILD)/final.spef HOPS_REPORT=$(FLOW_BUILD)/reports/scan_hops_bad.rpt \
	    HOPS_LIMIT_UM=1 FLOW_HOME=$(FLOW_HOME) $(HOPS_OPENROAD) scripts/port_scan_hops.tcl > $(FLOW_BUILD)/logs/scan_hops_bad.log 2>&1; then \
	  echo "the scan hop check passed a limit of 1 um"; exit 1; \
	fi
	grep -m 3 " FAIL" $(FLOW_BUILD)/reports/scan_hops_bad.rpt
	@echo "the scan hop check failed at 1 um, as it must"

# Partner slack limits by level
# leeboard_tr 1.1 is a drop-in for 1.0.1, so its partner outputs must keep 170 ps at SS, close to 1.0.1's 178.7 ps.
# leeboard_tr6 replaces no release, and the top budgets the partner wire to the 108.2 ps that the constraints leave when both directions meet their 485 ps outside delay. Its outputs and inputs must therefore keep 0 ps or more, with no earlier report to compare.
ifeq ($(LEVEL),leeboard_tr)
PARTNER_REFERENCE := runs/partner_slack_1.0.1.rpt
PARTNER_OUTPUT_MIN_PS := 170
PARTNER_INPUT_MIN_PS :=
else
PARTNER_REFERENCE :=
PARTNER_OUTPUT_MIN_PS := 0
PARTNER_INPUT_MIN_PS := 0
endif
PORT_SLACK = $(PYTHON_EXE) scripts/port_slack.py $(if $(PARTNER_REFERENCE),--reference $(PARTNER_REFERENCE)) \
  --partner-min $(PARTNER_OUTPUT_MIN_PS) $(if $(PARTNER_INPUT_MIN_PS),--partner-input-min $(PARTNER_INPUT_MIN_PS))
PORT_SLACK_REPORT := $(FLOW_BUILD)/integration/partner_slack.rpt
PORT_SLACK_BAD := $(FLOW_BUILD)/integration/port_slack_bad

.PHONY: port-slack port-slack-bad
port-slack: final
	$(MAKE) --no-print-directory partner-slack INTEGRATION_DB=$(FLOW_BUILD)/final.odb INTEGRATION_SPEF=$(FLOW_BUILD)/final.spef \
	  INTEGRATION_DIR=$(FLOW_BUILD)/integration > /dev/null
	$(PORT_SLACK) --report $(PORT_SLACK_REPORT)

# Release 1.0's figures, with the long scan hop on partner_out_error[8], must fail at leeboard_tr.
# At leeboard_tr6 this build's report must fail with its partner output figure, and then its input figure, set 0.1 ps below the limit.
port-slack-bad:
	@mkdir -p $(PORT_SLACK_BAD)
ifeq ($(LEVEL),leeboard_tr)
	@echo "port slack check on the figures of release 1.0"
	if $(PORT_SLACK) --report runs/partner_slack_1.0.rpt > $(PORT_SLACK_BAD)/release_1.0.log 2>&1; then \
	  cat $(PORT_SLACK_BAD)/release_1.0.log; echo "the port slack check passed release 1.0"; exit 1; \
	fi
	grep "^FAIL partner output slack" $(PORT_SLACK_BAD)/release_1.0.log
	@echo "the port slack check failed on release 1.0, as it must"
else
	@test -s $(PORT_SLACK_REPORT) || { echo "no partner slack report $(PORT_SLACK_REPORT), run make port-slack first"; exit 1; }
	for side in output input; do \
	  limit=$$([ $$side = output ] && echo $(PARTNER_OUTPUT_MIN_PS) || echo $(PARTNER_INPUT_MIN_PS)); \
	  moved=$$(awk -v limit=$$limit 'BEGIN { printf "%.1f", limit - 0.1 }'); \
	  echo "port slack check with the partner $$side slack set to $$moved ps"; \
	  sed -E "s/^($$side setup slack +)-?[0-9.]+ ps/\1$$moved ps/" $(PORT_SLACK_REPORT) > $(PORT_SLACK_BAD)/$$side.rpt; \
	  grep -q "^$$side setup slack .* $$moved ps" $(PORT_SLACK_BAD)/$$side.rpt || { echo "could not set the $$side figure"; exit 1; }; \
	  if $(PORT_SLACK) --report $(PORT_SLACK_BAD)/$$side.rpt > $(PORT_SLACK_BAD)/$$side.log 2>&1; then \
	    cat $(PORT_SLACK_BAD)/$$side.log; echo "the port slack check passed a partner $$side slack of $$moved ps"; exit 1; \
	  fi; \
	  grep "^FAIL partner $$side slack" $(PORT_SLACK_BAD)/$$side.log; \
	done
	@echo "the port slack check failed on both moved figures, as it must"
endif

# ---------------------------------------------------------------------------
# Checks

.PHONY: check-floorplan ci-place
check-floorplan:
	$(FLOW_ENV) CHECK_DB=$(or $(DB),$(FLOW_BUILD)/5_place.odb) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

# Judge the lane slots on the legalized placement, where the target applies: the global placer spreads a fence's cells over
# its edge bins, and at six taps with the repaired RTL 1,942 of 42,900 filter cells stood over 2 um outside their slot before
# legalization and 180 after it.
ci-place: place
	$(MAKE) --no-print-directory check-floorplan DB=$(FLOW_BUILD)/5_place.odb
	$(MAKE) --no-print-directory check-floorplan-bad

# The check must fail on a copy with one macro turned the wrong way, and on one with a core lower than the frozen outline.
.PHONY: check-floorplan-bad
check-floorplan-bad: global-place
	@echo "floorplan check on a bad copy"
	CHECK_SOURCE=$(FLOW_BUILD)/5_1_global_place.odb CHECK_TARGET=$(FLOW_BUILD)/bad_macro.odb $(OPENROAD) scripts/turn_macro.tcl
	if CHECK_GLOBAL=1 $(FLOW_ENV) CHECK_DB=$(FLOW_BUILD)/bad_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a turned macro"; exit 1; \
	fi
	grep "FAIL  macro" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@echo "floorplan check failed on the bad copy, as it must"
	@echo "floorplan check on a copy one row lower than the frozen outline"
	CHECK_SOURCE=$(FLOW_BUILD)/5_1_global_place.odb CHECK_TARGET=$(FLOW_BUILD)/bad_outline.odb $(OPENROAD) scripts/shrink_core.tcl
	if CHECK_GLOBAL=1 $(FLOW_ENV) CHECK_DB=$(FLOW_BUILD)/bad_outline.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_outline_bad.log 2>&1; then \
	  echo "floorplan check passed a core one row lower"; exit 1; \
	fi
	grep "FAIL  outline" $(FLOW_BUILD)/logs/check_outline_bad.log
	@echo "floorplan check failed on the lower core, as it must"

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Tests

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS := 8
# --record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

# make test runs the checks that need no level once, and those of each level in its own make, side by side under -j.
LEVELS := leeboard_tr leeboard_tr6
.PHONY: test test-common test-level test-model test-bench test-compare test-latency test-xprop test-early
test: test-common $(addprefix test-level-,$(LEVELS))
test-common: test-model test-compare test-compare-bad test-dead-logic test-bench-faults
test-level: test-bench test-latency $(if $(filter leeboard_tr6,$(LEVEL)),test-latency-bad) test-relock $(if $(filter leeboard_tr,$(LEVEL)),test-relock-bad) \
  test-xprop ci-place test-early test-scan \
  test-sleep-gates test-sleep-gates-bad test-sleep-gates-level-bad test-crossing-hold test-crossing-hold-bad test-crossing-hold-level-bad

test-level-%:
	$(MAKE) --no-print-directory LEVEL=$* test-level

test-model:
	@echo "model unit tests"
	python3 -m pytest -q -p no:cacheprovider model

test-bench:
	@echo "sign-off bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff-bench

# The sign-off bench of each level must fail on the RTL faults of tb/faults and on the other level's table.
.PHONY: test-bench-faults
test-bench-faults:
	@echo "sign-off bench on faulty copies of the RTL"
	tb/faults/run.sh build/tb_faults

test-compare:
	@echo "model against RTL"
	COMPARE_THREADS=4 tests/model_compare/run.sh

# The formula check on the NCO's sums must catch the mutant that the sign-off draw leaves: bit 0 of 10 x pitch stuck at 1.
COMPARE_BAD := $(BUILD_ROOT)/model/compare-bad
.PHONY: test-compare-bad
test-compare-bad:
	@echo "model against RTL on a copy with the drop candidate one LSB high"
	rm -rf $(COMPARE_BAD)
	mkdir -p $(COMPARE_BAD)
	cp -r rtl $(COMPARE_BAD)/rtl
	patch -s -p1 -d $(COMPARE_BAD) < tests/model_compare/drop_lsb_stuck.patch
	if COMPARE_RTL=$(COMPARE_BAD)/rtl COMPARE_WORK=$(COMPARE_BAD)/work COMPARE_THREADS=4 tests/model_compare/run.sh > $(COMPARE_BAD)/run.log 2>&1; then \
	  echo "the model comparison passed a drop candidate one LSB high"; exit 1; \
	fi
	grep -m 1 "NCO drop candidate is .* its formula gives" $(COMPARE_BAD)/run.log
	@echo "the model comparison failed on the bad copy, as it must"

test-latency:
	@echo "loop latency of $(LEVEL)"
	tests/loop_latency/run.sh --level $(LEVEL)

# The latency bench must fail when only the low halves of the six-tap words are written.
LATENCY_BAD := $(BUILD_ROOT)/loop-latency-bad
.PHONY: test-latency-bad
test-latency-bad:
	@echo "loop latency of $(LEVEL) with only the low coefficient halves written"
	mkdir -p $(LATENCY_BAD)
	if FAULT=1 tests/loop_latency/run.sh --level $(LEVEL) > $(LATENCY_BAD)/run.log 2>&1; then \
	  echo "the loop latency bench passed a table with only its low halves written"; exit 1; \
	fi
	grep -m 1 "macro words differ" $(LATENCY_BAD)/run.log
	@echo "the loop latency bench failed on the half-written table, as it must"

# Relock over many symbol sequences, judged on the worst burst; it must fail on the loop sum without the paired weight.
RELOCK_BAD := $(BUILD_ROOT)/relock-tail-bad
.PHONY: test-relock test-relock-bad
test-relock:
	@echo "relock of $(LEVEL) over many symbol sequences"
	tests/relock_tail/run.sh --level $(LEVEL) --out $(BUILD_ROOT)/relock_tail rtl

test-relock-bad:
	@echo "relock of $(LEVEL) with the loop sum of two thirds of the gain"
	rm -rf $(RELOCK_BAD)
	mkdir -p $(RELOCK_BAD)
	cp -r rtl tb $(RELOCK_BAD)/
	patch -s -p1 -d $(RELOCK_BAD) < tests/relock_tail/loop_gain_two_thirds.patch
	if RELOCK_TB=$(RELOCK_BAD)/tb tests/relock_tail/run.sh --level $(LEVEL) --out $(RELOCK_BAD)/work $(RELOCK_BAD)/rtl > $(RELOCK_BAD)/run.log 2>&1; then \
	  echo "the relock test passed a loop sum with two thirds of the gain"; exit 1; \
	fi
	grep -m 1 "^miss: .*: relock after [0-9]*$$" $(RELOCK_BAD)/run.log
	@echo "the relock test failed on the loop sum with two thirds of the gain, as it must"

test-xprop:
	@echo "four-state reset simulation on the RTL of $(LEVEL)"
	tests/reset_xprop/run.sh --level $(LEVEL) --rtl

test-early: global-place
	@echo "early sign-off on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_1_global_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff-early

test-scan: global-place
	@echo "scan shift simulation on the placed chains"
	NETLIST_DB=$(FLOW_BUILD)/5_1_global_place.odb NETLIST_FILE=$(FLOW_BUILD)/5_1_global_place.v $(OPENROAD) scripts/write_netlist.tcl
	tests/scan_shift/run.sh --level $(LEVEL) $(FLOW_BUILD)/5_1_global_place.v $(FLOW_BUILD)/scan_chains.txt

# The sleep gate watch must fail on a copy of the RTL that holds lane 6's gate open while asleep.
SLEEP_BAD := $(BUILD_ROOT)/sleep-gates-bad
.PHONY: test-sleep-gates test-sleep-gates-bad test-sleep-gates-level-bad
test-sleep-gates:
	@echo "sign-off bench of $(LEVEL) with every regional gate watched in sleep"
	tests/sleep_gates/run.sh --level $(LEVEL) rtl

test-sleep-gates-bad:
	@echo "sleep gate watch on a bad copy of the RTL"
	rm -rf $(SLEEP_BAD)
	mkdir -p $(SLEEP_BAD)
	cp -r rtl $(SLEEP_BAD)/rtl
	patch -s -p1 -d $(SLEEP_BAD) < tests/sleep_gates/lane_open_asleep.patch
	if tests/sleep_gates/run.sh --level $(LEVEL) --out $(SLEEP_BAD)/sim $(SLEEP_BAD)/rtl +test=clocks > $(SLEEP_BAD)/run.log 2>&1; then \
	  echo "sleep gate watch passed a lane gate held open while asleep"; exit 1; \
	fi
	grep -m 3 "BENCH FAIL: sleep gates: g_lane\[6\].u_gate_lane ticked" $(SLEEP_BAD)/sim/run.test=clocks.log
	@echo "sleep gate watch failed on the bad copy, as it must"

# The watch must stop when the bench's design has other taps than the level, here the taps of the other level.
SLEEP_LEVEL_BAD := $(BUILD_ROOT)/sleep-gates-level-bad
test-sleep-gates-level-bad:
	@echo "sleep gate watch of $(LEVEL) told that the level has $(WRONG_TAPS) taps"
	rm -rf $(SLEEP_LEVEL_BAD)
	mkdir -p $(SLEEP_LEVEL_BAD)
	if tests/sleep_gates/run.sh --level $(LEVEL) --out $(SLEEP_LEVEL_BAD)/sim rtl +test=clocks +level_taps=$(WRONG_TAPS) \
	    > $(SLEEP_LEVEL_BAD)/run.log 2>&1; then \
	  echo "sleep gate watch passed a bench whose design has other taps than the level"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL: sleep gates: the bench's design has .* taps, the level has $(WRONG_TAPS)" $(SLEEP_LEVEL_BAD)/run.log
	@echo "sleep gate watch stopped on the wrong taps, as it must"

# ---------------------------------------------------------------------------
# Sign-off

include scripts/reports.mk
include flow/views.mk
include scripts/integration.mk
include scripts/power_split.mk
include scripts/dead_logic.mk
include tests/crossing_hold/crossing_hold.mk

# Hand-off views come from the final database.
views: $(STAMPS)/final-$(FINAL_HASH)

# Every part runs even when an earlier one fails, and the target fails at the end if any did.
ifeq ($(LEVEL),leeboard_tr)
POWER_SOURCES := signoff/power_sources.toml
else
POWER_SOURCES := signoff/$(LEVEL).power_sources.toml
endif

.PHONY: signoff signoff-run signoff-layout-checks signoff-simulation-checks
# After the views, the sign-off run and two groups of own checks run side by side (make -j3, each group's output shown when it ends), and the power split, which reads the sign-off run's power table, follows them.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-compare MODEL_RST=$(FLOW_BUILD)/views/model_comparison.rst || status=1; \
	$(MAKE) --no-print-directory views-compare-bad || status=1; \
	grep -v '^#' $(POWER_SOURCES) | cmp - $(FLOW_BUILD)/power_sources.toml || { echo "FAIL the grid's feed points differ from $(POWER_SOURCES)"; status=1; }; \
	$(MAKE) --no-print-directory -k -j3 -Otarget signoff-run signoff-layout-checks signoff-simulation-checks || status=1; \
	$(MAKE) --no-print-directory power-split || status=1; \
	$(MAKE) --no-print-directory power-split-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some parts failed"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The checks that read the final database in OpenROAD
signoff-layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory clock-report || $(MAKE) --no-print-directory clock-report-open || status=1; \
	$(MAKE) --no-print-directory clock-eco-bad || status=1; \
	$(MAKE) --no-print-directory layout-report || status=1; \
	$(MAKE) --no-print-directory layout-report-bad || status=1; \
	$(MAKE) --no-print-directory scan-hops || status=1; \
	$(MAKE) --no-print-directory scan-hops-bad || status=1; \
	$(MAKE) --no-print-directory port-slack || status=1; \
	$(MAKE) --no-print-directory port-slack-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-layout-checks: some parts failed"; fi; \
	exit $$status

# The checks that simulate the final netlist or the RTL
signoff-simulation-checks:
	@status=0; \
	tests/scan_shift/run.sh --level $(LEVEL) $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt || status=1; \
	tests/reset_xprop/run.sh --level $(LEVEL) $(FLOW_BUILD)/final.v || status=1; \
	tests/reset_xprop/run.sh --level $(LEVEL) --rtl || status=1; \
	$(MAKE) --no-print-directory dead-logic || status=1; \
	$(MAKE) --no-print-directory sleep-power INTEGRATION_DIR=$(FLOW_BUILD)/integration || status=1; \
	$(MAKE) --no-print-directory sleep-power-limit INTEGRATION_DIR=$(FLOW_BUILD)/integration || status=1; \
	$(MAKE) --no-print-directory sleep-power-limit-bad INTEGRATION_DIR=$(FLOW_BUILD)/integration || status=1; \
	$(MAKE) --no-print-directory half-rate-power INTEGRATION_DIR=$(FLOW_BUILD)/integration || status=1; \
	$(MAKE) --no-print-directory sleep-power-level-bad INTEGRATION_DIR=$(FLOW_BUILD)/integration || status=1; \
	$(MAKE) --no-print-directory half-rate-power-table-bad INTEGRATION_DIR=$(FLOW_BUILD)/integration || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-simulation-checks: some parts failed"; fi; \
	exit $$status

# Print the stage hashes
.PHONY: stage-hashes
stage-hashes:
	@echo synth $(SYNTH_HASH) floorplan $(FLOORPLAN_HASH) pdn $(PDN_HASH) scan $(SCAN_HASH) global_place $(GLOBAL_PLACE_HASH) place $(PLACE_HASH)
	@echo cts $(CTS_HASH) global_route $(GLOBAL_ROUTE_HASH) route $(ROUTE_HASH) vt $(VT_HASH) clock_eco $(CLOCK_ECO_HASH) eco $(ECO_HASH) eco2 $(ECO2_HASH) final $(FINAL_HASH)
