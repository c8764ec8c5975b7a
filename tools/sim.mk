# =============================================================================
# sim.mk : four-state reset check in Poppy
# =============================================================================

XPROP_DIR   := $(BUILD_DIR)/xprop
XPROP_FILES := rtl/csu_pkg.sv $(filter-out rtl/csu_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.sv) tb/csu_xprop_tb.sv

.PHONY: xprop

# Poppy simulates in four states, so every flop starts unknown and every data
# input is driven unknown while its valid is low. The run fails on an $error,
# which the bench raises for any unknown control output after reset.
xprop:
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/files.f
	poppy sim -f $(XPROP_DIR)/files.f --top csu_xprop_tb > $(XPROP_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -E 'XPROP|ERROR' $(XPROP_DIR)/xprop.log | head -20; \
	  test $$status -eq 0 && grep -q 'XPROP PASS' $(XPROP_DIR)/xprop.log
