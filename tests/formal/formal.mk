# ============================================================================
# formal.mk  Proofs of the mutants that no port can show
# ============================================================================

FORMAL_ENV = env BUILD=$(BUILD)

.PHONY: formal-mutants formal-mutants-bad

# Partition mutants 18 and 100, top mutant 7 and release 1.2's top mutants 11 and 14
formal-mutants: sources
	$(FORMAL_ENV) RTL=$(abspath $(SRC))/rtl tests/formal/prove_mutants.sh

# Each proof on RTL edited so that the mutant's change reaches a port
formal-mutants-bad:
	$(FORMAL_ENV) tests/formal/prove_mutants_bad.sh
