# Unbounded equivalence proofs of mutant survivors (scripts/mutant_proof/run.sh,
# runs/mutants.rst): each change must leave the unit's outputs equal under any
# inputs. mutant-proof-test runs the same proofs on changes that are visible,
# each of which must end in a counterexample (exit 1; an error is no pass).

.PHONY: mutant-proof mutant-proof-10 mutant-proof-104 mutant-proof-test
mutant-proof: mutant-proof-10 mutant-proof-104

mutant-proof-10:
	scripts/mutant_proof/run.sh survivor10

# about an hour on one core (abc pdr), so not in make ci
mutant-proof-104:
	PROOF_TIMEOUT=7200 scripts/mutant_proof/run.sh survivor104

mutant-proof-test:
	@for c in bad bad104; do \
	  scripts/mutant_proof/run.sh $$c; rc=$$?; \
	  if [[ $$rc -ne 1 ]]; then echo "mutant-proof-test: $$c gave exit $$rc, not a counterexample"; exit 1; fi; \
	done; echo "mutant-proof-test: both visible changes end in a counterexample"

# Unbounded proofs of the fit engine's window wait (scripts/wait_proof/run.sh,
# runs/wait-proof.rst): the back end's busy time, then no expiry with each
# lane's next fit offer at least WAIT_SPACING cycles after its window's start.
# wait-proof-test passes only if the back end against a 90-cycle model ends
# in a counterexample; wait-proof-test-expire (about 50 minutes of bmc3) only
# if a lane free to offer again at its own window's start does.
WAIT_SPACING ?= 126

.PHONY: wait-proof wait-proof-backend wait-proof-test wait-proof-test-expire
wait-proof: wait-proof-backend
	WAIT_SPACING=$(WAIT_SPACING) PROOF_TIMEOUT=3600 scripts/wait_proof/run.sh expire

wait-proof-backend:
	scripts/wait_proof/run.sh backend

wait-proof-test:
	@scripts/wait_proof/run.sh backend_bad; rc=$$?; \
	if [[ $$rc -ne 1 ]]; then echo "wait-proof-test: backend_bad gave exit $$rc, not a counterexample"; exit 1; fi; \
	echo "wait-proof-test: the back end against a 90-cycle model ends in a counterexample"

wait-proof-test-expire:
	@PROOF_TIMEOUT=4000 scripts/wait_proof/run.sh bad; rc=$$?; \
	if [[ $$rc -ne 1 ]]; then echo "wait-proof-test-expire: bad gave exit $$rc, not a counterexample"; exit 1; fi; \
	echo "wait-proof-test-expire: a lane free to offer at once ends in a counterexample"
