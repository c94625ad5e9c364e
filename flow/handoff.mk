# MESH PIN TABLE
# The table of the integration notes is rebuilt from the top's hand-off LEF and must equal the committed
# one. The bad-input target is expected to fail: it moves req0_valid from the notch to the die's left edge.
MESH_PIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MESH_PIN_LEF ?= $(HANDOFF_DIR)/tsd_top/tsd_top.lef
MESH_PIN_DIR ?= $(MESH_PIN_ROOT)/build/mesh_pins
MESH_PIN_TABLE = python3 $(MESH_PIN_ROOT)/scripts/mesh_pin_table.py

.PHONY: mesh-pin-table mesh-pin-table-bad-input

mesh-pin-table:
	mkdir -p $(MESH_PIN_DIR)
	$(MESH_PIN_TABLE) $(MESH_PIN_LEF) --output $(MESH_PIN_DIR)/mesh_pins.rst
	diff -u $(MESH_PIN_ROOT)/doc/mesh_pins.rst $(MESH_PIN_DIR)/mesh_pins.rst

mesh-pin-table-bad-input:
	mkdir -p $(MESH_PIN_DIR)
	sed '/^  PIN req0_valid$$/,/^  END req0_valid$$/s/RECT  *[-0-9.]* \([-0-9.]*\) [-0-9.]* \([-0-9.]*\) ;/RECT  0 \1 0.2 \2 ;/' \
	  $(MESH_PIN_LEF) > $(MESH_PIN_DIR)/bad_input.lef
	grep -A6 '^  PIN req0_valid$$' $(MESH_PIN_DIR)/bad_input.lef | grep 'RECT  0 '
	$(MESH_PIN_TABLE) $(MESH_PIN_DIR)/bad_input.lef > /dev/null
