# Held crossing buses

# The watch must fail on a copy of the RTL that takes the request bus at the pclk edge that raises the request.
CROSSING_BAD := build/crossing-hold-bad
.PHONY: test-crossing-hold test-crossing-hold-bad
test-crossing-hold:
	@echo "sign-off bench with the held crossing buses watched"
	tests/crossing_hold/run.sh rtl

test-crossing-hold-bad:
	@echo "crossing hold watch on a bad copy of the RTL"
	rm -rf $(CROSSING_BAD)
	mkdir -p $(CROSSING_BAD)
	cp -r rtl $(CROSSING_BAD)/rtl
	patch -s -p1 -d $(CROSSING_BAD) < tests/crossing_hold/bus_taken_with_request.patch
	if tests/crossing_hold/run.sh --out $(CROSSING_BAD)/sim $(CROSSING_BAD)/rtl +test=wake > $(CROSSING_BAD)/run.log 2>&1; then \
	  echo "crossing hold watch passed a request bus that changes with the request raised"; exit 1; \
	fi
	grep -m 3 "BENCH FAIL: crossing hold: request bus changed at .* while the request was raised" $(CROSSING_BAD)/sim/run.test=wake.log
	@echo "crossing hold watch failed on the bad copy, as it must"
