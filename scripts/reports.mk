# Clock and layout reports

REPORT_OPENROAD := openroad -exit -no_init -threads 4
REPORT_DIR ?= $(FLOW_BUILD)/reports
REPORT_LOG_DIR ?= $(FLOW_BUILD)/logs

.PHONY: clock-report clock-doc clock-report-bad clock-picture layout-report layout-report-bad
clock-report clock-doc clock-report-bad layout-report layout-report-bad: DB ?= $(FLOW_BUILD)/final.odb
clock-picture: DEF ?= $(FLOW_BUILD)/final.def
CLOCK_DOC ?= doc/clock_report.rst
CLOCK_DOC_SCRIPT = $(PYTHON_EXE) scripts/clock_doc.py --spec doc/specification.rst
# The targets that signoff/pending lists as open for the level (rows LEVEL.clock_report.TARGET) may be missed in its part, and no others.
CLOCK_DOC_MISSED = $(shell sed -n 's/^$(LEVEL)\.clock_report\.\([a-z_]*\)[[:space:]].*/\1/p' signoff/pending | paste -sd, -)
clock-report-bad: CLOCK_DOC_OTHER = $(filter-out $(LEVEL),leeboard_tr leeboard_tr6)
CLOCK_PICTURE ?= runs/clock_tree.png
layout-report layout-report-bad: NETLIST ?= $(FLOW_BUILD)/1_synth.v

# Both corners always run, so that one failing corner still leaves the other's report.
# On a database without routing, CLOCK_WIRE_LAYER=M5 estimates the clock wires as the tree stage does, and the clock layer target fails, since there is no wire to measure.
clock-report:
	@mkdir -p $(REPORT_DIR) $(REPORT_LOG_DIR)
	rm -f $(REPORT_DIR)/clock_SS.rpt $(REPORT_DIR)/clock_FF.rpt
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

# Where the clock wire below M4 that the clock report counts lies: one line a segment in the report folder and a summary a layer in the log. It stops on a database whose clock nets have no wire or no guides, such as the placed one.
.PHONY: clock-low-wire
clock-low-wire: DB ?= $(FLOW_BUILD)/final.odb
clock-low-wire:
	@mkdir -p $(REPORT_DIR) $(REPORT_LOG_DIR)
	LOW_WIRE_DB=$(DB) LOW_WIRE_FILE=$(REPORT_DIR)/clock_low_wire.tsv \
	  $(REPORT_OPENROAD) scripts/clock_low_wire.tcl 2>&1 | tee $(REPORT_LOG_DIR)/clock_low_wire.log

# The clock nets routed alone from the global-route database (a study of the router's pin access: no stage reads it). CLOCK_ALONE_THREADS sets the router's threads; at leeboard_tr three threads took about two hours.
.PHONY: clock-alone-route
CLOCK_ALONE_DIR ?= $(BUILD_ROOT)/clock_alone
CLOCK_ALONE_THREADS ?= 3
clock-alone-route:
	@mkdir -p $(CLOCK_ALONE_DIR)
	$(FLOW_ENV) CLOCK_ALONE_DIR=$(CLOCK_ALONE_DIR) openroad -exit -no_init -threads $(CLOCK_ALONE_THREADS) scripts/clock_alone_route.tcl 2>&1 | tee $(CLOCK_ALONE_DIR)/route.log
	$(MAKE) --no-print-directory clock-low-wire DB=$(CLOCK_ALONE_DIR)/clock_alone.odb REPORT_DIR=$(CLOCK_ALONE_DIR) REPORT_LOG_DIR=$(CLOCK_ALONE_DIR)

# The clock nets routed first and alone on M3 to M7, with M4 tracks at the M2 tracks' heights (a study of a route stage that the flow does not use, since routing the other nets beside the result stopped with DRT-0255: runs/tr_clock_route.rst). CLOCK_FIRST_THREADS sets the router's threads; at leeboard_tr twelve threads took 19 minutes.
.PHONY: clock-first-route
CLOCK_FIRST_DIR ?= $(BUILD_ROOT)/clock_first
CLOCK_FIRST_THREADS ?= 12
clock-first-route:
	@mkdir -p $(CLOCK_FIRST_DIR)
	$(FLOW_ENV) CLOCK_FIRST_DIR=$(CLOCK_FIRST_DIR) openroad -exit -no_init -threads $(CLOCK_FIRST_THREADS) scripts/clock_first_route.tcl 2>&1 | tee $(CLOCK_FIRST_DIR)/route.log
	$(MAKE) --no-print-directory clock-low-wire DB=$(CLOCK_FIRST_DIR)/clock_first.odb REPORT_DIR=$(CLOCK_FIRST_DIR) REPORT_LOG_DIR=$(CLOCK_FIRST_DIR)

# After a failed clock report, make signoff asks whether the report misses exactly the targets that signoff/pending lists as open for the level: the document is written into the report folder, not over the committed one, and it refuses any other miss and any listed target that both corners meet.
.PHONY: clock-report-open
clock-report-open:
	@test -n "$(CLOCK_DOC_MISSED)" || { echo "FAIL the clock report misses a target, and signoff/pending lists none as open for $(LEVEL)"; exit 1; }
	cp $(CLOCK_DOC) $(REPORT_DIR)/clock_report_open.rst
	$(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	  --missed '$(CLOCK_DOC_MISSED)' --target clock-doc --out $(REPORT_DIR)/clock_report_open.rst
	@echo "OPEN the clock report misses only $(CLOCK_DOC_MISSED), which signoff/pending lists as open for $(LEVEL)"

# The level's part of the document is written only when both corners meet every target, or miss only those that signoff/pending lists as open, and the other level's part is kept as it is.
# The report removes its old files first, so a report that stopped leaves none for the document to read.
clock-doc:
	$(MAKE) --no-print-directory clock-report || echo "the clock report missed a target or stopped; the document takes only the misses that signoff/pending lists"
	$(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	  --missed '$(CLOCK_DOC_MISSED)' --target $@ --out $(CLOCK_DOC)

# The report must fail on the placed database, which has no clock tree, on a tree with one leaf driver shrunk, on a copy of the database with 2 um of M3 added to a leaf clock net, where it must count those 2 um, and on the finished tree judged against a leaf-means limit that it cannot meet, and it must refuse to loosen a limit. The document must refuse a report with a missed target that is not listed as open, a listed miss that both corners meet, and an other level's part that has lost its end comment or both its comments, and leave the file as it was.
# The damaged cases first write a stand-in part for the other level from this level's reports, so that they need no build of the other level.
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
	@echo "clock report on a copy of $(DB) with 2 um of M3 on a leaf clock net"
	CLOCK_SOURCE=$(DB) CLOCK_TARGET=$(REPORT_DIR)/bad/low_clock_wire.odb $(REPORT_OPENROAD) scripts/lower_clock_wire.tcl
	if CORNER=SS REPORT_DB=$(REPORT_DIR)/bad/low_clock_wire.odb REPORT_FILE=$(REPORT_DIR)/bad/low_clock_wire_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_low_wire.log 2>&1; then \
	  echo "clock report passed a clock wire on M3"; exit 1; \
	fi
	grep "^FAIL  clock_layers" $(REPORT_LOG_DIR)/clock_report_low_wire.log
	grep "CHK-0032" $(REPORT_LOG_DIR)/clock_report_low_wire.log
	good=$$(sed -n 's/^.*  clock_layers .*  \([0-9.]*\) um below M4 .*/\1/p' $(REPORT_DIR)/clock_SS.rpt); \
	bad=$$(sed -n 's/^.*  clock_layers .*  \([0-9.]*\) um below M4 .*/\1/p' $(REPORT_DIR)/bad/low_clock_wire_SS.rpt); \
	echo "clock wire below M4 beside pin access: $$good um on $(DB), $$bad um on the copy"; \
	awk -v good="$$good" -v bad="$$bad" 'BEGIN { exit !(good != "" && bad != "" && bad >= good + 1.99) }'
	@echo "clock document from a report with a missed skew target"
	sed 's/^PASS  skew /FAIL  skew /' $(REPORT_DIR)/clock_SS.rpt > $(REPORT_DIR)/bad/clock_SS_skew.rpt
	cp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report.rst
	if $(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/bad/clock_SS_skew.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_bad.log; then \
	  echo "clock document accepted a missed target"; exit 1; \
	fi
	grep "misses skew" $(REPORT_LOG_DIR)/clock_doc_bad.log
	cmp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report.rst
	@echo "clock document beside a $(CLOCK_DOC_OTHER) part without its end comment"
	cp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report_stand_in.rst
	$(CLOCK_DOC_SCRIPT) --level $(CLOCK_DOC_OTHER) --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	  --missed '$(CLOCK_DOC_MISSED)' --target $@ --out $(REPORT_DIR)/bad/clock_report_stand_in.rst > $(REPORT_LOG_DIR)/clock_doc_stand_in.log
	sed '/^\.\. clock-doc end $(CLOCK_DOC_OTHER)$$/d' $(REPORT_DIR)/bad/clock_report_stand_in.rst > $(REPORT_DIR)/bad/clock_report_no_end.rst
	cp $(REPORT_DIR)/bad/clock_report_no_end.rst $(REPORT_DIR)/bad/clock_report.rst
	if $(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --missed '$(CLOCK_DOC_MISSED)' --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_no_end.log; then \
	  echo "clock document replaced a part beside one without its end comment"; exit 1; \
	fi
	grep "the $(CLOCK_DOC_OTHER) part has no end comment" $(REPORT_LOG_DIR)/clock_doc_no_end.log
	cmp $(REPORT_DIR)/bad/clock_report_no_end.rst $(REPORT_DIR)/bad/clock_report.rst
	@echo "clock document beside a $(CLOCK_DOC_OTHER) part without its begin and end comments"
	sed '/^\.\. clock-doc \(begin\|end\) $(CLOCK_DOC_OTHER)$$/d' $(REPORT_DIR)/bad/clock_report_stand_in.rst > $(REPORT_DIR)/bad/clock_report_no_part.rst
	cp $(REPORT_DIR)/bad/clock_report_no_part.rst $(REPORT_DIR)/bad/clock_report.rst
	if $(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --missed '$(CLOCK_DOC_MISSED)' --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_no_part.log; then \
	  echo "clock document replaced a part beside one without its comments"; exit 1; \
	fi
	grep "lists a $(CLOCK_DOC_OTHER) part, but its begin and end comments are missing" $(REPORT_LOG_DIR)/clock_doc_no_part.log
	cmp $(REPORT_DIR)/bad/clock_report_no_part.rst $(REPORT_DIR)/bad/clock_report.rst
	@echo "clock report on $(DB) with the leaf-means limit tightened to 5 ps"
	if CLOCK_LIMITS="leaf_means 5" CORNER=SS REPORT_DB=$(DB) REPORT_FILE=$(REPORT_DIR)/bad/leaf_means_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_leaf_means.log 2>&1; then \
	  echo "clock report passed a leaf-means spread over its limit"; exit 1; \
	fi
	grep "^FAIL  leaf_means .* <=   5 ps" $(REPORT_LOG_DIR)/clock_report_leaf_means.log
	grep "CHK-0032" $(REPORT_LOG_DIR)/clock_report_leaf_means.log
	@echo "clock document from that report"
	cp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report.rst
	if $(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/bad/leaf_means_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_leaf_means.log; then \
	  echo "clock document accepted a missed leaf-means share"; exit 1; \
	fi
	grep "misses leaf_means" $(REPORT_LOG_DIR)/clock_doc_leaf_means.log
	cmp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report.rst
	@echo "clock report asked to loosen the leaf-means limit"
	if CLOCK_LIMITS="leaf_means 30" CORNER=SS REPORT_DB=$(DB) REPORT_FILE=$(REPORT_DIR)/bad/loose_SS.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORT_LOG_DIR)/clock_report_loose.log 2>&1; then \
	  echo "clock report accepted a loosened limit"; exit 1; \
	fi
	grep "CHK-0036" $(REPORT_LOG_DIR)/clock_report_loose.log
	test ! -e $(REPORT_DIR)/bad/loose_SS.rpt
	@echo "clock document with gate matching listed as missed, which both corners meet"
	cp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report.rst
	if $(CLOCK_DOC_SCRIPT) --level $(LEVEL) --slow $(REPORT_DIR)/clock_SS.rpt --fast $(REPORT_DIR)/clock_FF.rpt \
	    --missed '$(CLOCK_DOC_MISSED),gate_matching' --target $@ --out $(REPORT_DIR)/bad/clock_report.rst 2> $(REPORT_LOG_DIR)/clock_doc_listed_met.log; then \
	  echo "clock document accepted a listed miss that is met"; exit 1; \
	fi
	grep "gate_matching is listed as missed but is met at both corners" $(REPORT_LOG_DIR)/clock_doc_listed_met.log
	cmp $(CLOCK_DOC) $(REPORT_DIR)/bad/clock_report.rst
	@echo "all ten failed on the bad inputs, as they must"

clock-picture:
	@mkdir -p $(REPORT_LOG_DIR)
	$(PYTHON_EXE) scripts/clock_picture.py $(FLOW_HOME)/platforms/asap7 $(DEF) $(CLOCK_PICTURE) 2>&1 | tee $(REPORT_LOG_DIR)/clock_picture.log
