# ============================================================================
# arbiter.mk  Grant-wait check of the bank arbiters
# ============================================================================

GRANT_WAIT_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)"

.PHONY: grant-wait grant-wait-bad

# Every testbench run on the RTL with the checker in each arbiter
grant-wait: sources
	$(GRANT_WAIT_ENV) tests/arbiter/run_grant_wait.sh

# An arbiter that skips requester 19's turn, which the check must fail
grant-wait-bad: sources
	$(GRANT_WAIT_ENV) tests/arbiter/grant_wait_bad.sh
