# ==============================================================================
# lp_checks.mk  Sign-off run and own checks of the low-power revision
# ==============================================================================

LP_DEF       := $(LP_FINAL)/ulsc_lp.def
LP_NETLIST_V := $(LP_FINAL)/ulsc_lp.v
LP_SPEF      := build/signoff/ulsc_lp/parasitics/slow_1p08V_125C.spef
LP_CHECKS    := $(MAKE) --no-print-directory CHECK_DIR=$(LP_DIR)/checks
# The patched RTL without the bind file, as synthesis reads it
LP_PROOF_RTL  = $(wildcard $(LP_SRC)/rtl/ulsc_pkg.sv) \
                $(sort $(filter-out $(LP_SRC)/rtl/ulsc_pkg.sv,$(wildcard $(LP_SRC)/rtl/ulsc*.sv)))

.PHONY: signoff-run-lp lp-early lp-check-floorplan lp-outline-check lp-routed-floorplan-check lp-routed-outline-check \
        lp-pin-order-check lp-pin-order-check-bad equivalence-lp lp-scan-check lp-hold-area-check lp-clock-tree-check \
        lp-clock-tree-check-bad lp-hold-area-check-bad

signoff-run-lp:
	signoff run signoff/ulsc_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------------------

lp-early:
	$(call need_file,$(LP_DIR)/placed.def)
	signoff run signoff/ulsc_lp.toml -j $(THREADS) --early $(LP_DIR)/placed.def --out build/signoff/lp_early

# The revision keeps the base's floorplan, so the base's settings are its floorplan's
lp-check-floorplan:
	$(call need_file,$(LP_DIR)/placed.def)
	$(FLOORPLAN_CHECK) flow/settings.mk --def $(LP_DIR)/placed.def

lp-outline-check:
	$(call need_file,$(LP_DIR)/placed.def)
	python3 scripts/check_outline.py --settings flow/settings.mk --def $(LP_DIR)/placed.def --lef $(CELL_LEF) \
	    $(MACRO_LEFS)

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

lp-routed-floorplan-check:
	$(call need_file,$(LP_DEF))
	$(FLOORPLAN_CHECK) flow/settings.mk --def $(LP_DEF)

lp-routed-outline-check:
	$(call need_file,$(LP_DEF))
	python3 scripts/check_outline.py --settings flow/settings.mk --def $(LP_DEF) --lef $(CELL_LEF) $(MACRO_LEFS)

# Every port where the base's tables put it
lp-pin-order-check:
	$(call need_file,$(LP_DEF))
	$(PIN_ORDER) --def $(LP_DEF) --out $(PORTS_DIR)/pin_orders_lp --check doc --rows-only

# A layout with m_cmd_tready moved 30 um north must be refused
lp-pin-order-check-bad:
	$(call need_file,$(LP_DEF))
	@mkdir -p $(PORTS_DIR)/pin_orders_lp_bad
	python3 tests/cases/pin_order_bad/derive.py $(LP_DEF) $(PORTS_DIR)/pin_orders_lp_bad/ulsc_lp.def
	! $(PIN_ORDER) --def $(PORTS_DIR)/pin_orders_lp_bad/ulsc_lp.def --out $(PORTS_DIR)/pin_orders_lp_bad \
	    --check doc --rows-only > $(PORTS_DIR)/pin_orders_lp_bad/check.txt
	grep -q "^FAIL pin_order_east.rst: line" $(PORTS_DIR)/pin_orders_lp_bad/check.txt
	grep -q "^PASS pin_order_west.rst" $(PORTS_DIR)/pin_orders_lp_bad/check.txt
	@echo "lp-pin-order-check-bad: the moved command pin was refused"

# The routed netlist against the revision's own RTL, the patched copy
equivalence-lp:
	$(call need_file,$(LP_NETLIST_V))
	$(EQUIVALENCE_JOB) $(LP_DIR)/equivalence $(LP_NETLIST_V) $(LP_DIR)/synth/stages $(LP_PROOF_RTL)

lp-scan-check:
	$(call need_file,$(LP_NETLIST_V))
	$(LP_CHECKS) scan-check SCAN_NETLIST=$(LP_NETLIST_V)

lp-hold-area-check:
	$(call need_file,$(LP_DEF))
	$(LP_CHECKS) hold-area-check LAYOUT_DEF=$(LP_DEF)

lp-clock-tree-check:
	$(call need_file,$(LP_DEF))
	$(call need_file,$(LP_SPEF))
	$(LP_CHECKS) clock-tree-check CLOCK_DEF=$(LP_DEF) CLOCK_SPEF=$(LP_SPEF) FLOW_SDC=$(LP_SDC)

# A skew limit of 0.01 ns must be refused
lp-clock-tree-check-bad:
	$(call need_file,$(LP_DEF))
	$(LP_CHECKS) clock-tree-check-bad CLOCK_DEF=$(LP_DEF) FLOW_SDC=$(LP_SDC)

lp-hold-area-check-bad:
	$(call need_file,$(LP_DEF))
	$(LP_CHECKS) hold-area-check-bad LAYOUT_DEF=$(LP_DEF)
