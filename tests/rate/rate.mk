# Query pacing trace

RATE_WORK ?= $(or $(BUILD),build)/rate
RATE_ARGS ?= +test=workload +seed=1

.PHONY: rate-trace

rate-trace:
	RATE_WORK=$(RATE_WORK) tests/rate/run.sh $(RATE_ARGS)
