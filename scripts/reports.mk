# Clock and layout reports

REPORT_OPENROAD := openroad -exit -no_init -threads 4
REPORT_DIR ?= $(FLOW_BUILD)/reports
REPORT_LOG_DIR ?= $(FLOW_BUILD)/logs

.PHONY: clock-report clock-doc clock-report-bad clock-picture layout-report layout-report-bad
clock-report clock-doc clock-report-bad layout-report layout-report-bad: DB ?= $(FLOW_BUILD)/final.odb
clock-picture: DEF ?= $(FLOW_BUILD)/final.def
CLOCK_DOC ?= doc/clock_report.rst
CLOCK_PICTURE ?= runs/clock_tree.png
layout-report layout-report-bad: NETLIST ?= $(FLOW_BUILD)/1_synth.v

# Both corners always run, so that one failing corner still leaves the other's report.
# On a database without routing, CLOCK_WIRE_LAYER=M5 estimates the clock wires as the tree stage does.
clock-report:
	@mkdir -p $(REPORT_DIR) $(REPORT_LOG_DIR)
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner REPORT_DB=$(DB) REPORT_FILE=$(REPORT_DIR)/clock_$$corner.rpt FLOW_HOME=$(FLOW_HOME) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(REPORT_LOG_DIR)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

layout-report:
	@mkdir -p $(REPORT_DIR) $(REPORT_LOG_DIR)
	REPORT_DB=$(DB) REPORT_NETLIST=$(NETLIST) REPORT_FILE=$(REPORT_DIR)/layout.rpt PLACED_ONLY=$(PLACED_ONLY) \
	  $(REPORT_OPENROAD) scripts/layout_report.tcl 2>&1 | tee $(REPORT_LOG_DIR)/layout_report.log

# The report must fail on a copy of the database whose core is one row lower than the frozen outline.
layout-report-bad:
	@mkdir -p $(REPORT_DIR)/bad $(REPORT_LOG_DIR)
	CHECK_SOURCE=$(DB) CHECK_TARGET=$(REPORT_DIR)/bad/low_core.odb $(REPORT_OPENROAD) scripts/shrink_core.tcl > $(REPORT_LOG_DIR)/layout_report_shrink.log 2>&1
	if REPORT_DB=$(REPORT_DIR)/bad/low_core.odb REPORT_NETLIST=$(NETLIST) REPORT_FILE=$(REPORT_DIR)/bad/layout.rpt PLACED_ONLY=$(PLACED_ONLY) \
	    $(REPORT_OPENROAD) scripts/layout_report.tcl > $(REPORT_LOG_DIR)/layout_report_bad.log 2>&1; then \
	  echo "layout report passed a core one row lower"; exit 1; \
	fi
	grep "FAIL  outline" $(REPORT_LOG_DIR)/layout_report_bad.log
	@echo "layout report failed on the lower core, as it must"

# The document is written only when both corners meet every target.
clock-doc: clock-report
	$(PYTHON_EXE) scripts/clock_doc.py --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	  --spec doc/specification.rst --target $@ --out $(CLOCK_DOC)

# The report must fail on the placed database, which has no clock tree, on a tree with one leaf driver shrunk, and on the finished tree judged against a leaf-means limit that it cannot meet, and it must refuse to loosen a limit. The document must refuse a report with a missed target.
clock-report-bad:
	@mkdir -p $(REPORT_DIR)/bad $(REPORT_LOG_DIR)
	@echo "clock report on the placed database"
	if CORNER=SS REPORT_DB=$(FLOW_BUILD)/5_place.odb REPORT_FILE=$(REPORT_DIR)/bad/clock_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_bad.log 2>&1; then \
	  echo "clock report passed a database without a tree"; exit 1; \
	fi
	grep "CHK-0026" $(REPORT_LOG_DIR)/clock_report_bad.log
	@echo "clock report on a tree with a weak leaf driver"
	CLOCK_SOURCE=$(FLOW_BUILD)/6_cts.odb CLOCK_TARGET=$(REPORT_DIR)/bad/weak_driver.odb $(REPORT_OPENROAD) scripts/weaken_clock.tcl
	if CORNER=SS REPORT_DB=$(REPORT_DIR)/bad/weak_driver.odb REPORT_FILE=$(REPORT_DIR)/bad/weak_driver_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_weak.log 2>&1; then \
	  echo "clock report passed a tree with a weak leaf driver"; exit 1; \
	fi
	grep "^FAIL\|CHK-0032" $(REPORT_LOG_DIR)/clock_report_weak.log
	@echo "clock document from a report with a missed skew target"
	sed 's/^PASS  skew /FAIL  skew /' $(REPORT_DIR)/clock_SS.rpt > $(REPORT_DIR)/bad/clock_SS_skew.rpt
	if $(PYTHON_EXE) scripts/clock_doc.py --slow $(REPORT_DIR)/bad/clock_SS_skew.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --spec doc/specification.rst --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_bad.log; then \
	  echo "clock document accepted a missed target"; exit 1; \
	fi
	grep "misses skew" $(REPORT_LOG_DIR)/clock_doc_bad.log
	test ! -e $(REPORT_DIR)/bad/clock_report.rst
	@echo "clock report on $(DB) with the leaf-means limit tightened to 5 ps"
	if CLOCK_LIMITS="leaf_means 5" CORNER=SS REPORT_DB=$(DB) REPORT_FILE=$(REPORT_DIR)/bad/leaf_means_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_leaf_means.log 2>&1; then \
	  echo "clock report passed a leaf-means spread over its limit"; exit 1; \
	fi
	grep "^FAIL  leaf_means .* <=   5 ps" $(REPORT_LOG_DIR)/clock_report_leaf_means.log
	grep "CHK-0032" $(REPORT_LOG_DIR)/clock_report_leaf_means.log
	@echo "clock document from that report"
	if $(PYTHON_EXE) scripts/clock_doc.py --slow $(REPORT_DIR)/bad/leaf_means_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --spec doc/specification.rst --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_leaf_means.log; then \
	  echo "clock document accepted a missed leaf-means share"; exit 1; \
	fi
	grep "misses leaf_means" $(REPORT_LOG_DIR)/clock_doc_leaf_means.log
	test ! -e $(REPORT_DIR)/bad/clock_report.rst
	@echo "clock report asked to loosen the leaf-means limit"
	if CLOCK_LIMITS="leaf_means 30" CORNER=SS REPORT_DB=$(DB) REPORT_FILE=$(REPORT_DIR)/bad/loose_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_loose.log 2>&1; then \
	  echo "clock report accepted a loosened limit"; exit 1; \
	fi
	grep "CHK-0036" $(REPORT_LOG_DIR)/clock_report_loose.log
	test ! -e $(REPORT_DIR)/bad/loose_SS.rpt
	@echo "all six failed on the bad inputs, as they must"

clock-picture:
	@mkdir -p $(REPORT_LOG_DIR)
	$(PYTHON_EXE) scripts/clock_picture.py $(FLOW_HOME)/platforms/asap7 $(DEF) $(CLOCK_PICTURE) 2>&1 | tee $(REPORT_LOG_DIR)/clock_picture.log
