# Query pacing trace

RATE_WORK ?= $(or $(BUILD),build)/rate
RATE_ARGS ?= +test=workload +seed=1

.PHONY: rate-trace rate-full

rate-trace:
	RATE_WORK=$(RATE_WORK) tests/rate/run.sh $(RATE_ARGS)

# The rate test at the full load of 16 candidates a query, outside the bench's list
rate-full:
	RATE_WORK=$(RATE_WORK) tests/rate/run.sh +test=rate +seed=12 +rate_candidates=16
