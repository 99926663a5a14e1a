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
