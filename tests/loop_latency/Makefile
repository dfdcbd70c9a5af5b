# Loop latency simulation

BOUND ?= 20
LEVEL ?= leeboard_tr

.PHONY: run
run:
	BOUND=$(BOUND) LEVEL=$(LEVEL) ./run.sh
