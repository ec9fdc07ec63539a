# ============================================================================
# reset.mk  Four-state reset simulation of the RTL and partition netlist
# ============================================================================

RESET_STRIPE_NETLIST ?= $(BUILD)/stripe_pipeline/final/stripe_pipeline.v

RESET_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) STRIPE_NETLIST=$(RESET_STRIPE_NETLIST) \
    SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)"

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-bad

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(RESET_ENV) tests/reset/run_reset_x.sh rtl

reset-x-netlist:
	$(RESET_ENV) tests/reset/run_reset_x.sh netlist

# The reset of config_error removed in copies of the RTL and the netlist
reset-x-bad:
	$(RESET_ENV) tests/reset/reset_x_bad.sh
