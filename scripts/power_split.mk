# Power and area split

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
POWER_INSTANCES ?= build/signoff/$(LEVEL)/power/instances.tsv
POWER_NETLIST ?= $(FLOW_BUILD)/final.v
POWER_REPORT_JSON ?= build/signoff/$(LEVEL)/report.json
POWER_SPEF ?= $(FLOW_BUILD)/final.spef
POWER_OUT ?= $(FLOW_BUILD)/reports/power_split.rst
POWER_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_BAD_DIR ?= $(dir $(POWER_OUT))power_split_bad
POWER_SPLIT = $(PYTHON_EXE) scripts/power_split.py --netlist $(POWER_NETLIST) --report-json $(POWER_REPORT_JSON) \
  --lib-dir $(POWER_LIB_DIR) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

.PHONY: power-split power-split-bad

power-split:
	$(POWER_SPLIT) --instances $(POWER_INSTANCES) --out $(POWER_OUT)

# The split must refuse a power table that has lost one flop, and must leave no record behind.
power-split-bad:
	@mkdir -p $(POWER_BAD_DIR)
	rm -f $(POWER_BAD_DIR)/power_split.rst
	@echo "power split on a table without its first flop"
	awk -F '\t' 'NR > 1 && $$2 ~ /^SDFH/ && !dropped { dropped = 1; print "left out: " $$1; next } \
	  { print > "$(POWER_BAD_DIR)/instances.tsv" }' $(POWER_INSTANCES)
	if $(POWER_SPLIT) --instances $(POWER_BAD_DIR)/instances.tsv --out $(POWER_BAD_DIR)/power_split.rst \
	    > $(POWER_BAD_DIR)/power_split.log 2>&1; then \
	  echo "the power split passed a table with an instance missing"; exit 1; \
	fi
	grep "POWER SPLIT FAIL: instance .* of the netlist is not in the power table" $(POWER_BAD_DIR)/power_split.log
	test ! -e $(POWER_BAD_DIR)/power_split.rst
	@echo "the power split failed on the short table, as it must"
