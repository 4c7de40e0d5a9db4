# Four-state reset check

FOUR_STATE_WORK ?= $(or $(BUILD),build)/four_state

.PHONY: four-state four-state-selftest

four-state:
	tests/four_state/run.sh --work $(FOUR_STATE_WORK)

four-state-selftest:
	FOUR_STATE_SELFTEST_WORK=$(FOUR_STATE_WORK)/selftest tests/four_state/selftest.sh
