# Latency from acceptance to the merge input registers

LATENCY_WORK ?= $(or $(BUILD),build)/latency
LATENCY_ARGS ?=

.PHONY: latency

latency:
	LATENCY_WORK=$(LATENCY_WORK) tests/latency/run.sh $(LATENCY_ARGS)
