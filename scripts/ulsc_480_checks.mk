# ==============================================================================
# ulsc_480_checks.mk  Sign-off run and own checks of the routed derivative
# ==============================================================================

U480_FINAL      := $(U480_DIR)/final
U480_DEF        := $(U480_FINAL)/ulsc_480.def
U480_NETLIST_V  := $(U480_FINAL)/ulsc_480.v
U480_SPEF       := build/signoff/ulsc_480/parasitics/slow_1p08V_125C.spef
U480_CHECKS     := $(MAKE) --no-print-directory CHECK_DIR=$(U480_DIR)/checks MACRO_LEFS='$(U480_VALUE_MACRO_LEFS)'

.PHONY: signoff-run-480 ulsc_480-routed-floorplan-check ulsc_480-routed-outline-check ulsc_480-scan-check \
        ulsc_480-hold-area-check ulsc_480-hold-area-check-bad ulsc_480-signoff-clock-tree-check \
        ulsc_480-signoff-clock-tree-check-bad

signoff-run-480:
	signoff run $(U480_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

# Outline, pin sides, regions, the west column, the log bank's corner, chains and spares, as at placement
ulsc_480-routed-floorplan-check: $(U480_MERGED)
	$(call need_file,$(U480_DEF))
	$(U480_FLOORPLAN_CHECK) --def $(U480_DEF)

ulsc_480-routed-outline-check: $(U480_MERGED)
	$(call need_file,$(U480_DEF))
	$(U480_OUTLINE_CHECK) --def $(U480_DEF)

ulsc_480-scan-check:
	$(call need_file,$(U480_NETLIST_V))
	$(U480_CHECKS) scan-check SCAN_NETLIST=$(U480_NETLIST_V)

ulsc_480-hold-area-check:
	$(call need_file,$(U480_DEF))
	$(U480_CHECKS) hold-area-check LAYOUT_DEF=$(U480_DEF)

# A limit of 0.5% must be refused
ulsc_480-hold-area-check-bad:
	$(call need_file,$(U480_DEF))
	$(U480_CHECKS) hold-area-check-bad LAYOUT_DEF=$(U480_DEF)

# Insertion and skew by register at the slow corner on sign-off's extraction of the whole run
ulsc_480-signoff-clock-tree-check:
	$(call need_file,$(U480_SPEF))
	$(MAKE) --no-print-directory ulsc_480-clock-tree-check U480_CLOCK_DEF=$(U480_DEF) U480_CLOCK_SPEF=$(U480_SPEF)

# A skew limit of 0.01 ns must be refused
ulsc_480-signoff-clock-tree-check-bad:
	$(call need_file,$(U480_DEF))
	@mkdir -p $(U480_DIR)/checks/clock_bad
	! env FLOW_SDC=$(U480_SDC) $(U480_VARS) python3 scripts/clock_tree.py $(U480_DEF) $(U480_DIR)/checks/clock_bad \
	    --max-skew 0.01 --threads $(THREADS) > $(U480_DIR)/checks/clock_bad/check.txt
	grep -q "^FAIL core_clk: skew" $(U480_DIR)/checks/clock_bad/check.txt
	@echo "ulsc_480-signoff-clock-tree-check-bad: the 0.01 ns skew limit was refused"

# ------------------------------------------------------------------------------
# Chip layers
# ------------------------------------------------------------------------------

# TopMetal2 and TopVia2 belong to the chip, so the derivative's GDS, fill included, draws nothing on them. The kit's
# density rule TM2.c, which asks 25% of TopMetal2 over the die, can't be met by a block that draws none; this check
# stands in for it.
U480_GDS        := $(U480_FINAL)/ulsc_480.gds
U480_CHIP_BAD   := $(U480_DIR)/checks/chip_layers_bad

.PHONY: ulsc_480-chip-layers-check ulsc_480-chip-layers-check-bad

ulsc_480-chip-layers-check:
	$(call need_file,$(U480_GDS))
	$(KLAYOUT_PYTHON) scripts/chip_layers.py $(U480_GDS)

# The GDS with one TopMetal2 filler square must be refused
ulsc_480-chip-layers-check-bad:
	$(call need_file,$(U480_GDS))
	@mkdir -p $(U480_CHIP_BAD)
	$(KLAYOUT_PYTHON) scripts/chip_layers.py $(U480_GDS) --bad $(U480_CHIP_BAD)/ulsc_480.gds
	! $(KLAYOUT_PYTHON) scripts/chip_layers.py $(U480_CHIP_BAD)/ulsc_480.gds > $(U480_CHIP_BAD)/check.txt
	grep -q "^chip_layers: TopMetal2 (134/\*): 1 shapes" $(U480_CHIP_BAD)/check.txt
	@echo "ulsc_480-chip-layers-check-bad: the TopMetal2 square was refused"
