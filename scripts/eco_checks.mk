# ==============================================================================
# eco_checks.mk  Own checks of the production revision
# ==============================================================================

PROD_DIR       ?= build/prod
PROD_DEF       ?= $(PROD_DIR)/final/ulsc_prod.def
PROD_NETLIST   ?= $(PROD_DIR)/final/ulsc_prod.v
PROD_SPEF      ?= build/signoff/ulsc_prod/parasitics/slow_1p08V_125C.spef
PROD_SDC       ?= constraints/ulsc_prod_func.sdc
PROD_CHECK_DIR ?= $(PROD_DIR)/checks
ECO_BASE_DEF   ?= $(FLOW_DIR)/final/ulsc.def
ECO_LIMIT_PCT  ?= 4
ECO_LEFS       := $(CELL_LEF) $(MACRO_LEFS)

# Faults go into the production layout, or into the base layout while no production layout exists
ECO_FAULT_DEF  ?= $(if $(wildcard $(PROD_DEF)),$(PROD_DEF),$(ECO_BASE_DEF))
FROZEN_BAD     := $(PROD_CHECK_DIR)/frozen_bad
ECO_FROZEN     := python3 scripts/eco_frozen.py $(ECO_BASE_DEF)

need_file = @test -f $(1) || { echo "$(1) is missing"; exit 1; }

# A copy with fault $(1) must be refused with the line FAIL $(2)
frozen_refused = python3 scripts/eco_fault.py $(1) $(ECO_FAULT_DEF) $(FROZEN_BAD)/$(1).def && \
                 ! $(ECO_FROZEN) $(FROZEN_BAD)/$(1).def --lef $(ECO_LEFS) > $(FROZEN_BAD)/$(1).txt && \
                 grep -q "^FAIL $(2)" $(FROZEN_BAD)/$(1).txt

PROD_MAKE      := $(MAKE) --no-print-directory CHECK_DIR=$(PROD_CHECK_DIR)

.PHONY: eco-frozen-check eco-frozen-check-bad prod-frozen-check prod-frozen-check-bad prod-scan-check \
        prod-scan-check-bad prod-hold-area-check prod-hold-area-check-bad prod-clock-tree-check \
        prod-clock-tree-check-bad prod-checks

# ------------------------------------------------------------------------------
# Frozen cells and change budget
# ------------------------------------------------------------------------------

eco-frozen-check:
	$(ECO_FROZEN) $(PROD_DEF) --lef $(ECO_LEFS) --limit-pct $(ECO_LIMIT_PCT)

# A moved register, a resized clock buffer, a flipped macro, 5% of the logic cells moved and a delay cell before a
# register's clock pin must each be refused
eco-frozen-check-bad:
	@mkdir -p $(FROZEN_BAD)
	@echo "eco-frozen-check-bad: faults planted in $(ECO_FAULT_DEF)"
	$(call frozen_refused,register,registers )
	$(call frozen_refused,clock,clock tree )
	$(call frozen_refused,macro,macros )
	$(call frozen_refused,spread,change budget )
	$(call frozen_refused,clockpin,clock nets )
	@echo "eco-frozen-check-bad: the moved register, resized clock buffer, flipped macro, moved 5% and clock-pin" \
	    "delay cell were refused"

prod-frozen-check: eco-frozen-check

prod-frozen-check-bad: eco-frozen-check-bad

# ------------------------------------------------------------------------------
# Scan, hold area and clock tree of the production layout
# ------------------------------------------------------------------------------

prod-scan-check:
	$(call need_file,$(PROD_NETLIST))
	$(PROD_MAKE) scan-check SCAN_NETLIST=$(PROD_NETLIST)

prod-scan-check-bad:
	$(call need_file,$(PROD_NETLIST))
	$(PROD_MAKE) scan-check-bad SCAN_NETLIST=$(PROD_NETLIST)

prod-hold-area-check:
	$(call need_file,$(PROD_DEF))
	$(PROD_MAKE) hold-area-check LAYOUT_DEF=$(PROD_DEF)

prod-hold-area-check-bad:
	$(call need_file,$(PROD_DEF))
	$(PROD_MAKE) hold-area-check-bad LAYOUT_DEF=$(PROD_DEF)

# Clock arrivals do not depend on the production uncertainty and slew limit, but its constraints are read all the same
prod-clock-tree-check:
	$(call need_file,$(PROD_DEF))
	$(call need_file,$(PROD_SPEF))
	$(call need_file,$(PROD_SDC))
	$(PROD_MAKE) clock-tree-check CLOCK_DEF=$(PROD_DEF) CLOCK_SPEF=$(PROD_SPEF) FLOW_SDC=$(PROD_SDC)

prod-clock-tree-check-bad:
	$(call need_file,$(PROD_DEF))
	$(call need_file,$(PROD_SDC))
	$(PROD_MAKE) clock-tree-check-bad CLOCK_DEF=$(PROD_DEF) FLOW_SDC=$(PROD_SDC)

# Every production check and its bad inputs, each run even when one before it fails
prod-checks:
	$(MAKE) -k --no-print-directory prod-frozen-check prod-frozen-check-bad prod-scan-check prod-scan-check-bad \
	    prod-hold-area-check prod-hold-area-check-bad prod-clock-tree-check prod-clock-tree-check-bad

# ------------------------------------------------------------------------------
# Scan, hold area and clock tree of the metal revision
# ------------------------------------------------------------------------------

METAL_DEF       ?= build/metal/final/ulsc_prod_m1.def
METAL_NETLIST   ?= build/metal/final/ulsc_prod_m1.v
METAL_SPEF      ?= build/signoff/ulsc_prod_m1/parasitics/slow_1p08V_125C.spef
METAL_CHECK_DIR ?= build/metal/checks
METAL_MAKE      := $(MAKE) --no-print-directory CHECK_DIR=$(METAL_CHECK_DIR)

.PHONY: metal-scan-check metal-scan-check-bad metal-hold-area-check metal-hold-area-check-bad \
        metal-clock-tree-check metal-clock-tree-check-bad metal-checks

metal-scan-check:
	$(call need_file,$(METAL_NETLIST))
	$(METAL_MAKE) scan-check SCAN_NETLIST=$(METAL_NETLIST)

metal-scan-check-bad:
	$(call need_file,$(METAL_NETLIST))
	$(METAL_MAKE) scan-check-bad SCAN_NETLIST=$(METAL_NETLIST)

metal-hold-area-check:
	$(call need_file,$(METAL_DEF))
	$(METAL_MAKE) hold-area-check LAYOUT_DEF=$(METAL_DEF)

metal-hold-area-check-bad:
	$(call need_file,$(METAL_DEF))
	$(METAL_MAKE) hold-area-check-bad LAYOUT_DEF=$(METAL_DEF)

metal-clock-tree-check:
	$(call need_file,$(METAL_DEF))
	$(call need_file,$(METAL_SPEF))
	$(METAL_MAKE) clock-tree-check CLOCK_DEF=$(METAL_DEF) CLOCK_SPEF=$(METAL_SPEF) FLOW_SDC=$(PROD_SDC)

metal-clock-tree-check-bad:
	$(call need_file,$(METAL_DEF))
	$(METAL_MAKE) clock-tree-check-bad CLOCK_DEF=$(METAL_DEF) FLOW_SDC=$(PROD_SDC)

# Every metal revision check and its bad inputs, each run even when one before it fails
metal-checks:
	$(MAKE) -k --no-print-directory metal-scan-check metal-scan-check-bad metal-hold-area-check \
	    metal-hold-area-check-bad metal-clock-tree-check metal-clock-tree-check-bad metal-masks metal-masks-bad
