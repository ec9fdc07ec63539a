# ============================================================================
# reset.mk  Four-state reset simulation of the RTL and both netlists
# ============================================================================

RESET_STRIPE_NETLIST ?= $(BUILD)/stripe_pipeline/final/stripe_pipeline.v
RESET_TOP_NETLIST    ?= $(BUILD)/lbp_top/final/lbp_top.v

RESET_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) STRIPE_NETLIST=$(RESET_STRIPE_NETLIST) \
    TOP_NETLIST=$(RESET_TOP_NETLIST) \
    SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)"

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-stripe-netlist reset-x-top-netlist reset-x-bad

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(RESET_ENV) tests/reset/run_reset_x.sh rtl

reset-x-netlist: reset-x-stripe-netlist reset-x-top-netlist

reset-x-stripe-netlist:
	$(RESET_ENV) tests/reset/run_reset_x.sh netlist

# The top's routed netlist with the partition's in its four instances
reset-x-top-netlist:
	$(RESET_ENV) tests/reset/run_reset_x.sh top-netlist

# The reset of one register removed in copies of the RTL and both netlists
reset-x-bad: sources
	$(RESET_ENV) tests/reset/reset_x_bad.sh
