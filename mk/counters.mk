# Long counter runs on the RTL, outside the sign-off bench (tb/counters)

COUNTER_BUILD ?= $(BUILD)/counters

.PHONY: counter-sim counter-sim-test

counter-sim:
	tb/counters/run.sh --out $(COUNTER_BUILD)

# Passes only when a copy of the RTL with a wrapping DROP_LINES fails the bench
counter-sim-test:
	tb/counters/run.sh --out $(COUNTER_BUILD) test
