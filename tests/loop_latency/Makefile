# Loop latency simulation

BOUND ?= 20

.PHONY: run
run:
	BOUND=$(BOUND) ./run.sh
