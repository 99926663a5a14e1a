# Full sign-off: every level rebuilt to GDS, the command at each level, then
# the project's own checks on the assembled layout. It takes hours, so CI
# leaves it out.
#
# The levels' flows, their sign-off runs and the own checks run side by side
# where their inputs allow (SIGNOFF_JOBS make jobs): the lane's and the fit
# engine's flows together, each partition's sign-off while the top is built,
# and the own checks beside the top's sign-off. Every step writes its exit
# status under build/signoff/status/, and a step whose status is missing (its
# inputs failed to build) counts as failed.

SIGNOFF_JOBS ?= 3
# Sign-off threads for each level, so that the runs beside a flow leave it its cores
signoff_cores_lsp_lane = 4
signoff_cores_lsp_fit = 6
signoff_cores_lsp_top = 8
SIGNOFF_STATUS = $(BUILD)/signoff/status
signoff_steps = lsp_lane lsp_fit lsp_top own after

.PHONY: signoff signoff-run signoff-levels signoff-own signoff-after signoff-lsp_lane signoff-lsp_fit signoff-lsp_top

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-run || true
	@failed=; \
	for step in $(signoff_steps); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  echo "make signoff: $$step: $$status"; \
	  [[ $$status == 0 ]] || failed="$$failed $$step"; \
	done; \
	if [[ -n $$failed ]]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and own check passed"

signoff-run: signoff-lsp_lane signoff-lsp_fit signoff-lsp_top signoff-own signoff-after

# One level's sign-off with --record; $(1) level, $(2) its routed flow target
define signoff_level
signoff-$(1): $(2)
	@mkdir -p $(SIGNOFF_STATUS); \
	$(SIGNOFF) run signoff/$(1).toml -j $(signoff_cores_$(1)) --record; \
	echo $$$$? > $(SIGNOFF_STATUS)/$(1)
endef

$(eval $(call signoff_level,lsp_lane,lane-final))
$(eval $(call signoff_level,lsp_fit,fit-eco))
# The top's check of its blocks reads the partitions' runs
signoff-lsp_top: signoff-lsp_lane signoff-lsp_fit
$(eval $(call signoff_level,lsp_top,top-eco))

# The levels alone, in order, for a rerun of the command on built layouts
signoff-levels:
	@failed=; \
	for level in lsp_lane lsp_fit lsp_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(signoff_cores_lsp_top) --record || failed="$$failed $$level"; \
	done; \
	if [[ -n $$failed ]]; then echo "sign-off failed:$$failed"; exit 1; fi

# Every own check runs even after an earlier one fails, and any failure fails
# its step. The checks on the flow's results run beside the top's sign-off;
# flat timing and the summed drop read the sign-off runs, so they come after
# the top's.
signoff_own_checks = flow-check-final scan-sim xcheck-sim read-latency counter-sim
signoff_after_checks = flat-timing ir-sum

# $(1) step, $(2) prerequisite, $(3) checks
define signoff_checks
$(1): $(2)
	@mkdir -p $(SIGNOFF_STATUS); \
	failed=; \
	for check in $(3); do \
	  $(MAKE) --no-print-directory -j1 $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	if [[ -n $$$$failed ]]; then echo "own checks failed:$$$$failed"; echo 1 > $(SIGNOFF_STATUS)/$(1:signoff-%=%); \
	else echo 0 > $(SIGNOFF_STATUS)/$(1:signoff-%=%); fi
endef

$(eval $(call signoff_checks,signoff-own,flow-final,$(signoff_own_checks)))
$(eval $(call signoff_checks,signoff-after,signoff-lsp_top,$(signoff_after_checks)))
