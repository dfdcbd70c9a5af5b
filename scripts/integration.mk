# Integration figures

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
PYTHON_EXE ?= python3
INTEGRATION_DB ?= $(FLOW_BUILD)/final.odb
INTEGRATION_DEF ?= $(FLOW_BUILD)/final.def
INTEGRATION_NETLIST ?= $(FLOW_BUILD)/final.v
INTEGRATION_SPEF ?= $(FLOW_BUILD)/final.spef
INTEGRATION_DIR ?= build/integration
INTEGRATION_OPENROAD := openroad -exit -no_init -threads 2
SLEEP_ENV = FLOW_HOME=$(FLOW_HOME) SLEEP_NETLIST=$(INTEGRATION_NETLIST) SLEEP_DB=$(INTEGRATION_DB) \
  SLEEP_SPEF=$(INTEGRATION_SPEF) SLEEP_DIR=$(INTEGRATION_DIR)/sleep

.PHONY: pin-map grid-map partner-slack sleep-power sleep-power-bad layout-picture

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
	FLOW_HOME=$(FLOW_HOME) PARTNER_DB=$(INTEGRATION_DB) PARTNER_SPEF=$(INTEGRATION_SPEF) \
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

layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 $(INTEGRATION_DEF) runs/layout.png
