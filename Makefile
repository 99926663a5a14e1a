# Wanaka-LSP build, check and sign-off targets

SHELL := /bin/bash
LEVELS := lsp_top lsp_lane lsp_fit
SIGNOFF ?= signoff
BUILD := build

.PHONY: all ci lock bench function early clean-signoff

all: signoff

include $(wildcard mk/*.mk)

# Sign-off configuration against the locked limits
lock:
	$(SIGNOFF) lock

# Bench on the RTL at every level (each partition is tested where it stands)
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

# Bench, coverage and mutants at every level
function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/$$level.function || exit 1; \
	done
