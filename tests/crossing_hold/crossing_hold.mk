# Held crossing buses

# The watch must fail on a copy of the RTL that takes the request bus at the pclk edge that raises the request.
CROSSING_BAD := $(BUILD_ROOT)/crossing-hold-bad
.PHONY: test-crossing-hold test-crossing-hold-bad test-crossing-hold-level-bad
test-crossing-hold:
	@echo "sign-off bench of $(LEVEL) with the held crossing buses watched"
	tests/crossing_hold/run.sh --level $(LEVEL) rtl

test-crossing-hold-bad:
	@echo "crossing hold watch on a bad copy of the RTL of $(LEVEL)"
	rm -rf $(CROSSING_BAD)
	mkdir -p $(CROSSING_BAD)
	cp -r rtl $(CROSSING_BAD)/rtl
	patch -s -p1 -d $(CROSSING_BAD) < tests/crossing_hold/bus_taken_with_request.patch
	if tests/crossing_hold/run.sh --level $(LEVEL) --out $(CROSSING_BAD)/sim $(CROSSING_BAD)/rtl +test=wake > $(CROSSING_BAD)/run.log 2>&1; then \
	  echo "crossing hold watch passed a request bus that changes with the request raised"; exit 1; \
	fi
	grep -m 3 "BENCH FAIL: crossing hold: request bus changed at .* while the request was raised" $(CROSSING_BAD)/sim/run.test=wake.log
	@echo "crossing hold watch failed on the bad copy, as it must"

# The watch must stop when the bench's design has other taps than the level, here the taps of the other level.
CROSSING_LEVEL_BAD := $(BUILD_ROOT)/crossing-hold-level-bad
WRONG_TAPS := $(if $(filter leeboard_tr6,$(LEVEL)),3,6)
test-crossing-hold-level-bad:
	@echo "crossing hold watch of $(LEVEL) told that the level has $(WRONG_TAPS) taps"
	rm -rf $(CROSSING_LEVEL_BAD)
	mkdir -p $(CROSSING_LEVEL_BAD)
	if tests/crossing_hold/run.sh --level $(LEVEL) --out $(CROSSING_LEVEL_BAD)/sim rtl +test=clocks +level_taps=$(WRONG_TAPS) \
	    > $(CROSSING_LEVEL_BAD)/run.log 2>&1; then \
	  echo "crossing hold watch passed a bench whose design has other taps than the level"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL: crossing hold: the bench's design has .* taps, the level has $(WRONG_TAPS)" $(CROSSING_LEVEL_BAD)/run.log
	@echo "crossing hold watch stopped on the wrong taps, as it must"
