# Integration figures

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/$(LEVEL)/flow
PYTHON_EXE ?= python3
INTEGRATION_DB ?= $(FLOW_BUILD)/final.odb
INTEGRATION_DEF ?= $(FLOW_BUILD)/final.def
INTEGRATION_NETLIST ?= $(FLOW_BUILD)/final.v
INTEGRATION_SPEF ?= $(FLOW_BUILD)/final.spef
INTEGRATION_DIR ?= build/$(LEVEL)/integration
INTEGRATION_OPENROAD := openroad -exit -no_init -threads 2
SLEEP_ENV = FLOW_HOME=$(FLOW_HOME) LEVEL=$(LEVEL) SLEEP_NETLIST=$(INTEGRATION_NETLIST) SLEEP_DB=$(INTEGRATION_DB) \
  SLEEP_SPEF=$(INTEGRATION_SPEF) SLEEP_DIR=$(INTEGRATION_DIR)/sleep

.PHONY: pin-map grid-map partner-slack sleep-power sleep-power-bad half-rate-power full-rate-power \
  half-rate-power-bad full-rate-power-bad layout-picture

pin-map:
	@mkdir -p $(INTEGRATION_DIR)
	PIN_MAP_DB=$(INTEGRATION_DB) PIN_MAP_DIR=$(INTEGRATION_DIR) \
	  $(INTEGRATION_OPENROAD) scripts/pin_map.tcl 2>&1 | tee $(INTEGRATION_DIR)/pin_map.log

grid-map:
	@mkdir -p $(INTEGRATION_DIR)
	GRID_MAP_DB=$(INTEGRATION_DB) GRID_MAP_REPORT=$(INTEGRATION_DIR)/grid_map.rpt \
	  $(INTEGRATION_OPENROAD) scripts/grid_map.tcl 2>&1 | tee $(INTEGRATION_DIR)/grid_map.log

partner-slack:
	@mkdir -p $(INTEGRATION_DIR)
	FLOW_HOME=$(FLOW_HOME) LEVEL=$(LEVEL) MACRO=$(MACRO) PARTNER_DB=$(INTEGRATION_DB) PARTNER_SPEF=$(INTEGRATION_SPEF) \
	  PARTNER_REPORT=$(INTEGRATION_DIR)/partner_slack.rpt \
	  $(INTEGRATION_OPENROAD) scripts/partner_slack.tcl 2>&1 | grep -v STA-1212 | tee $(INTEGRATION_DIR)/partner_slack.log

sleep-power:
	$(SLEEP_ENV) scripts/sleep_power.sh

# The power check must refuse a window inside rst_dsp_n, where every regional gate is forced open.
sleep-power-bad:
	@mkdir -p $(INTEGRATION_DIR)/sleep
	@echo "sleep power on a window inside rst_dsp_n"
	if $(SLEEP_ENV) SLEEP_WINDOW=reset scripts/sleep_power.sh > $(INTEGRATION_DIR)/sleep/bad.log 2>&1; then \
	  echo "the sleep power check passed a window with open gates"; exit 1; \
	fi
	grep "so the gate is not closed" $(INTEGRATION_DIR)/sleep/bad.log
	@echo "the sleep power check failed on open gates, as it must"

# The sleep gap of leeboard_tr may draw no more than release 1.0.1, which measured 5.361 mW by this method.
# leeboard_tr6 has no measured release yet, so it has no limit and its figure is reported without a verdict.
SLEEP_MAX_MW_leeboard_tr := 5.361
SLEEP_MAX_MW_leeboard_tr6 :=
SLEEP_MAX_MW ?= $(SLEEP_MAX_MW_$(LEVEL))
.PHONY: sleep-power-limit sleep-power-limit-bad
sleep-power-limit:
	@awk -v max="$(SLEEP_MAX_MW)" -v level=$(LEVEL) '/^SLEEP POWER PASS/ { found = 1; power = $$4 + 0 } \
	  END { if (!found) { print "FAIL no sleep power figure"; exit 1 } \
	    if (max == "") { printf "NOT JUDGED sleep gap %.3f mW, no limit is set for %s, so none is judged\n", power, level; exit 0 } \
	    if (power > max + 0) { printf "FAIL sleep gap %.3f mW is above %.3f mW\n", power, max; exit 1 } \
	    printf "PASS sleep gap %.3f mW, at most %.3f mW\n", power, max }' \
	  $(INTEGRATION_DIR)/sleep/power_gap.log

# The same figure against a bound of 1 mW must fail.
sleep-power-limit-bad:
	if $(MAKE) --no-print-directory sleep-power-limit SLEEP_MAX_MW=1 > $(INTEGRATION_DIR)/sleep/limit_bad.log 2>&1; then \
	  echo "the sleep gap bound passed 1 mW"; exit 1; \
	fi
	grep "^FAIL sleep gap" $(INTEGRATION_DIR)/sleep/limit_bad.log
	@echo "the sleep gap bound failed at 1 mW, as it must"

# The power checks must refuse a netlist of the other level, and a burst loaded with the other level's table.
SLEEP_OTHER_LEVEL := $(if $(filter leeboard_tr6,$(LEVEL)),leeboard_tr,leeboard_tr6)
SLEEP_OTHER_TABLE := $(if $(filter leeboard_tr6,$(LEVEL)),tests/cases/coefficients.hex,tests/cases/coefficients6.hex)
.PHONY: sleep-power-level-bad half-rate-power-table-bad
sleep-power-level-bad:
	@mkdir -p $(INTEGRATION_DIR)/sleep
	@echo "sleep power of $(SLEEP_OTHER_LEVEL) on the netlist of $(LEVEL)"
	if $(SLEEP_ENV) LEVEL=$(SLEEP_OTHER_LEVEL) MACRO= SLEEP_DIR=$(INTEGRATION_DIR)/sleep/level_bad \
	    scripts/sleep_power.sh > $(INTEGRATION_DIR)/sleep/level_bad.log 2>&1; then \
	  echo "the sleep power check took a netlist of another level"; exit 1; \
	fi
	grep "holds no module $(SLEEP_OTHER_LEVEL), so it is not a netlist of level $(SLEEP_OTHER_LEVEL)" \
	  $(INTEGRATION_DIR)/sleep/level_bad.log
	@echo "the sleep power check refused the netlist of $(LEVEL) at $(SLEEP_OTHER_LEVEL), as it must"

half-rate-power-table-bad:
	@mkdir -p $(INTEGRATION_DIR)/sleep/table_bad
	@echo "half-rate power of $(LEVEL) with the table $(SLEEP_OTHER_TABLE)"
	if $(SLEEP_ENV) SLEEP_DIR=$(INTEGRATION_DIR)/sleep/table_bad SLEEP_WINDOW=half SLEEP_COEFFICIENTS=$(SLEEP_OTHER_TABLE) \
	    scripts/sleep_power.sh > $(INTEGRATION_DIR)/sleep/table_bad.log 2>&1; then \
	  echo "the half-rate power check loaded a table of other taps"; exit 1; \
	fi
	grep -E "SLEEP GAP FAIL: $(SLEEP_OTHER_TABLE) has [0-9]+ taps by its title line, the design [0-9]+" \
	  $(INTEGRATION_DIR)/sleep/table_bad.log
	@echo "the half-rate power check refused the table of other taps, as it must"

half-rate-power:
	$(SLEEP_ENV) SLEEP_WINDOW=half scripts/sleep_power.sh

full-rate-power:
	$(SLEEP_ENV) SLEEP_WINDOW=full scripts/sleep_power.sh

# The half-rate checks must refuse a burst programmed at profile 0, whose odd lanes run.
half-rate-power-bad:
	@mkdir -p $(INTEGRATION_DIR)/sleep/half_bad
	@echo "half-rate power on a burst programmed at profile 0"
	if $(SLEEP_ENV) SLEEP_DIR=$(INTEGRATION_DIR)/sleep/half_bad SLEEP_WINDOW=half SLEEP_PLUSARGS=+program_profile=0 \
	    scripts/sleep_power.sh > $(INTEGRATION_DIR)/sleep/half_bad.log 2>&1; then \
	  echo "the half-rate power check passed a burst with the odd lanes running"; exit 1; \
	fi
	grep -E "eq_valid\[[13579]\] is high in [0-9]+ cycles, but the lane is gated" $(INTEGRATION_DIR)/sleep/half_bad.log
	grep -E "g_lane\[[13579]\]\.u_gate_lane/u_icg/GCLK toggles .* so the gate is not closed" \
	  $(INTEGRATION_DIR)/sleep/half_bad.log
	@echo "the half-rate power check failed on running odd lanes, as it must"

# The full-rate checks must refuse a burst programmed at profile 1, whose odd lanes stay gated.
full-rate-power-bad:
	@mkdir -p $(INTEGRATION_DIR)/sleep/full_bad
	@echo "full-rate power on a burst programmed at profile 1"
	if $(SLEEP_ENV) SLEEP_DIR=$(INTEGRATION_DIR)/sleep/full_bad SLEEP_WINDOW=full SLEEP_PLUSARGS=+program_profile=1 \
	    scripts/sleep_power.sh > $(INTEGRATION_DIR)/sleep/full_bad.log 2>&1; then \
	  echo "the full-rate power check passed a burst with the odd lanes gated"; exit 1; \
	fi
	grep -E "SLEEP GAP FAIL: lane [13579] carries 0\.0000 samples per cycle" $(INTEGRATION_DIR)/sleep/full_bad.log
	grep -E "SLEEP GAP FAIL: 10 lanes carry [0-9.]+ samples per cycle" $(INTEGRATION_DIR)/sleep/full_bad.log
	grep -E "g_lane\[[13579]\]\.u_gate_lane/u_icg/GCLK toggles .* so the gate is not open" \
	  $(INTEGRATION_DIR)/sleep/full_bad.log
	@echo "the full-rate power check failed on gated odd lanes, as it must"

# Each level keeps its own picture
LAYOUT_PICTURE_leeboard_tr := runs/layout.png
LAYOUT_PICTURE_leeboard_tr6 := runs/tr6_layout.png
LAYOUT_PICTURE ?= $(LAYOUT_PICTURE_$(LEVEL))
layout-picture:
	@test -n "$(LAYOUT_PICTURE)" || { echo "no layout picture named for $(LEVEL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 $(INTEGRATION_DEF) $(LAYOUT_PICTURE)
