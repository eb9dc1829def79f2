include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# metal-only change on the routed base, written as the fill stage's
# database of its own variant
export FLOW_VARIANT  = eco
export ECO_TOP_LAYER = M4

.PHONY: do-eco-spares
do-eco-spares:
	$(TIME_CMD) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/eco_spares.tcl > $(LOG_DIR)/6_0_eco_spares.log 2>&1
