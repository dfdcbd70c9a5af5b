# Dead logic check

FLOW_BUILD ?= build/$(LEVEL)/flow
FLOW_HOME ?= /opt/orfs/flow
DEAD_LOGIC_NETLIST ?= $(FLOW_BUILD)/final.v
DEAD_LOGIC_KEEP ?= scripts/dead_logic_keep.txt

.PHONY: dead-logic test-dead-logic

dead-logic:
	@mkdir -p $(FLOW_BUILD)/reports
	FLOW_HOME=$(FLOW_HOME) python3 scripts/dead_logic.py $(DEAD_LOGIC_NETLIST) --keep $(DEAD_LOGIC_KEEP) \
	  --report $(FLOW_BUILD)/reports/dead_logic.rpt --tsv $(FLOW_BUILD)/reports/dead_logic.tsv

# The bad netlist must fail with its exact count, and unreadable input must stop the check
test-dead-logic:
	FLOW_HOME=$(FLOW_HOME) tests/dead_logic/run.sh
