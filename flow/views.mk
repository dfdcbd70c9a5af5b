# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_BUILD ?= build/$(LEVEL)/flow
VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_PARASITICS ?= extract
VIEWS_OPENROAD := timeout 1800 openroad -exit -no_init -threads 2
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

.PHONY: views
views: SHELL := /bin/bash
views: .SHELLFLAGS := -o pipefail -ec

# Each timing model is written in a session of its own, since with both corners loaded the fast model takes the slow corner's clock to output.
views:
	@test -n "$(VIEWS_DIR)" || { echo "VIEWS_DIR is empty"; exit 1; }
	@test -f $(VIEWS_DB) || { echo "missing database $(VIEWS_DB)"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/run
	@echo "abstract, netlist, parasitics and constraints from $(VIEWS_DB)"
	$(VIEWS_ENV) VIEWS_STEP=layout $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/run/layout.log
	for corner in slow fast; do \
	  echo "input slews at the $$corner corner"; \
	  $(VIEWS_ENV) VIEWS_STEP=slews VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/run/slews_$$corner.log; \
	  echo "timing model at the $$corner corner"; \
	  $(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/run/model_$$corner.log; \
	done
	@echo "abstract, netlist and timing models read back"
	$(VIEWS_ENV) VIEWS_STEP=check_abstract $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/run/check_abstract.log
	for mode in func shift; do \
	  for source in flat project; do \
	    echo "$$mode constraints read from the $$source copy"; \
	    $(VIEWS_ENV) VIEWS_STEP=check_sdc VIEWS_MODE=$$mode VIEWS_SDC=$$source $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/run/check_sdc_$${mode}_$$source.log; \
	  done; \
	  cmp $(VIEWS_DIR)/run/$(LEVEL)_$${mode}_flat.sdc $(VIEWS_DIR)/run/$(LEVEL)_$${mode}_project.sdc || { echo "the flat $$mode constraints read differently from the project's"; exit 1; }; \
	done
	@if cmp -s $(VIEWS_DIR)/$(LEVEL)_slow.spef $(VIEWS_DIR)/$(LEVEL)_fast.spef; then echo "slow and fast parasitics are equal, from the kit's one extraction rule set"; fi
	@echo "views written to $(VIEWS_DIR)"

# Model comparison

MODEL_INPUTS := adc_data_i[0] adc_data_q[95] partner_in_error[0] partner_in_valid
MODEL_OUTPUTS := eq_data_i[0] eq_valid[9] partner_out_error[15] partner_out_valid
MODEL_LIMIT_PS := 3
# make signoff writes the record into the build folder; make views-compare alone renews the level's committed one.
MODEL_RST_leeboard_tr := runs/model_comparison.rst
MODEL_RST_leeboard_tr6 := runs/tr6_model_comparison.rst
MODEL_RST ?= $(MODEL_RST_$(LEVEL))
MODEL_COMPARE = $(PYTHON_EXE) scripts/compare_models.py --inputs '$(MODEL_INPUTS)' --outputs '$(MODEL_OUTPUTS)' \
  --sdc $(VIEWS_DIR)/$(LEVEL)_func.sdc --limit $(MODEL_LIMIT_PS) \
  $(foreach corner,slow fast,$(foreach conditions,model signoff,--block $(corner)=$(VIEWS_DIR)/run/block_$(corner)_$(conditions).tsv))

.PHONY: views-compare views-compare-bad views-update
views-compare: SHELL := /bin/bash
views-compare: .SHELLFLAGS := -o pipefail -ec

views-compare:
	@test -f $(VIEWS_DIR)/$(LEVEL)_slow.lib || { echo "no models in $(VIEWS_DIR), run make views first"; exit 1; }
	@test -n "$(MODEL_RST)" || { echo "no comparison record for $(LEVEL)"; exit 1; }
	pids=""; \
	for corner in slow fast; do \
	  for conditions in model signoff; do \
	    echo "block timing at the $$corner corner under $$conditions conditions"; \
	    rm -f $(VIEWS_DIR)/run/block_$${corner}_$$conditions.tsv; \
	    FLOW_HOME=$(FLOW_HOME) COMPARE_CORNER=$$corner COMPARE_CONDITIONS=$$conditions COMPARE_DB=$(VIEWS_DB) \
	      COMPARE_SPEF=$(FLOW_BUILD)/final.spef COMPARE_SDC=$(VIEWS_DIR)/$(LEVEL)_func.sdc \
	      COMPARE_SLEWS=$(VIEWS_DIR)/run/$(LEVEL)_slews_$$corner.sdc \
	      COMPARE_OUTPUT=$(VIEWS_DIR)/run/block_$${corner}_$$conditions.tsv \
	      COMPARE_INPUTS='$(MODEL_INPUTS)' COMPARE_OUTPUTS='$(MODEL_OUTPUTS)' \
	      $(VIEWS_OPENROAD) scripts/compare_models.tcl > $(VIEWS_DIR)/run/block_$${corner}_$$conditions.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do for conditions in model signoff; do \
	  tail -n 3 $(VIEWS_DIR)/run/block_$${corner}_$$conditions.log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "a block timing session failed, see $(VIEWS_DIR)/run/block_*.log"; exit 1; fi
	$(MODEL_COMPARE) --model slow=$(VIEWS_DIR)/$(LEVEL)_slow.lib --model fast=$(VIEWS_DIR)/$(LEVEL)_fast.lib \
	  --database $(VIEWS_DB) --rst $(MODEL_RST)

# The comparison must fail on a slow model with one setup value moved by 10 ps, and on one with a hold arc taken out.
views-compare-bad:
	@test -f $(VIEWS_DIR)/run/block_slow_model.tsv || { echo "no block timing in $(VIEWS_DIR)/run, run make views-compare first"; exit 1; }
	mkdir -p $(VIEWS_DIR)/run/bad
	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  at = text.index("pin(\"adc_data_i[0]\")"); at = text.index("setup_rising", at); \
	  match = re.compile(r"values\(\"(-?[0-9.]+)\"\)").search(text, at); \
	  moved = float(match.group(1)) + 10; print(f"setup rise at adc_data_i[0] moved from {match.group(1)} to {moved:.5f}"); \
	  open(sys.argv[2], "w").write(text[:match.start(1)] + f"{moved:.5f}" + text[match.end(1):])' \
	  $(VIEWS_DIR)/$(LEVEL)_slow.lib $(VIEWS_DIR)/run/bad/moved_slow.lib
	if $(MODEL_COMPARE) --model slow=$(VIEWS_DIR)/run/bad/moved_slow.lib --model fast=$(VIEWS_DIR)/$(LEVEL)_fast.lib \
	    > $(VIEWS_DIR)/run/bad/moved.log 2>&1; then \
	  cat $(VIEWS_DIR)/run/bad/moved.log; echo "the comparison passed a moved setup value"; exit 1; \
	fi
	grep "^FAIL slow adc_data_i\[0\] setup rise" $(VIEWS_DIR)/run/bad/moved.log
	$(PYTHON_EXE) -c 'import sys; text = open(sys.argv[1]).read(); \
	  at = text.index("pin(\"partner_in_valid\")"); at = text.index("timing()", at); \
	  end = text.index("timing()", at + 1); print("hold arc at partner_in_valid taken out"); \
	  open(sys.argv[2], "w").write(text[:at] + text[end:])' \
	  $(VIEWS_DIR)/$(LEVEL)_slow.lib $(VIEWS_DIR)/run/bad/dropped_slow.lib
	if $(MODEL_COMPARE) --model slow=$(VIEWS_DIR)/run/bad/dropped_slow.lib --model fast=$(VIEWS_DIR)/$(LEVEL)_fast.lib \
	    > $(VIEWS_DIR)/run/bad/dropped.log 2>&1; then \
	  cat $(VIEWS_DIR)/run/bad/dropped.log; echo "the comparison passed a missing hold arc"; exit 1; \
	fi
	grep "^FAIL a value could not be read" $(VIEWS_DIR)/run/bad/dropped.log
	@echo "the comparison failed on both bad models, as it must"

# Copy the hand-off views into the repository
VIEWS_COMMITTED := $(LEVEL).lef $(LEVEL)_slow.lib $(LEVEL)_fast.lib $(LEVEL)_func.sdc $(LEVEL)_shift.sdc
# Each release keeps its views in a folder of its own.
VIEWS_RELEASE_leeboard_tr := views/1.2
VIEWS_RELEASE_leeboard_tr6 := views/2.1
VIEWS_RELEASE ?= $(VIEWS_RELEASE_$(LEVEL))

views-update:
	@test -n "$(VIEWS_RELEASE)" || { echo "no release folder for $(LEVEL)"; exit 1; }
	@for name in $(VIEWS_COMMITTED); do test -s $(VIEWS_DIR)/$$name || { echo "missing $(VIEWS_DIR)/$$name, run make views first"; exit 1; }; done
	mkdir -p $(VIEWS_RELEASE)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_RELEASE)/
	@echo "copied $(VIEWS_COMMITTED) to $(VIEWS_RELEASE)/"
