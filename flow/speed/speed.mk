# ==============================================================================
# speed.mk  150 MHz speed grade on the base's die and pins
# ==============================================================================

# The speed grade runs the base's stages, floorplan, pin, grid, spare and clock scripts among them, from its own
# synthesis at 6.666 ns, into build/speed/, with the settings of flow/speed/settings.mk over the base's.

SPEED_DIR      := build/speed
SPEED_FINAL    := $(SPEED_DIR)/final
SPEED_SETTINGS := flow/speed/settings.mk
SPEED_SDC      := constraints/ulsc_150_func.sdc
SPEED_SDCS     := constraints/ulsc_150_func.sdc constraints/ulsc_150_shift.sdc
SPEED_VARS     := $(shell sed -n 's/^export \([A-Z0-9_]*\) *:= *\([^ ]*\) *$$/\1=\2/p' $(SPEED_SETTINGS))
SPEED_PIN_DEF  := build/flow/pins.def
SPEED_MAKE     := $(MAKE) --no-print-directory FLOW_DIR=$(SPEED_DIR) NETLIST=$(SPEED_DIR)/synth/ulsc.v \
                  PINS_SCRIPT=flow/speed/pins.tcl PINS_INPUTS=$(SPEED_PIN_DEF) BASE_PIN_DEF=$(SPEED_PIN_DEF) \
                  FLOW_SDC=$(SPEED_SDC) SDC="$(SPEED_SDCS)" \
                  SYNTH_SDC=$(SPEED_SDC) FLOW_SETTINGS=$(SPEED_SETTINGS) $(SPEED_VARS)

.PHONY: speed speed-base-pins speed-synth speed-place speed-cts speed-grouted speed-stage

# The layout to GDS with its pictures, and the hand-off files under the speed grade's name
speed: speed-base-pins
	$(SPEED_MAKE) layout
	@for kind in odb def v gds; do \
	    cp $(SPEED_FINAL)/ulsc.$$kind $(SPEED_FINAL)/ulsc_150.$$kind.$$$$.new && \
	    mv -f $(SPEED_FINAL)/ulsc_150.$$kind.$$$$.new $(SPEED_FINAL)/ulsc_150.$$kind; done
	@echo "speed: $(SPEED_FINAL)/ulsc_150.def"

speed-synth:
	$(SPEED_MAKE) synth

speed-place: speed-base-pins
	$(SPEED_MAKE) place

speed-cts: speed-base-pins
	$(SPEED_MAKE) cts

speed-grouted: speed-base-pins
	$(SPEED_MAKE) $(SPEED_DIR)/grouted.odb

# The base's pin stage, brought up to date first, gives the speed grade its pins
speed-base-pins:
	$(MAKE) --no-print-directory $(basename $(SPEED_PIN_DEF)).odb

# Any base target on the speed grade's folder and settings: make speed-stage TARGET=NAME
speed-stage:
	@test -n "$(TARGET)" || (echo "speed-stage: name the target in TARGET"; exit 1)
	$(SPEED_MAKE) $(TARGET)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SPEED_DEF       := $(SPEED_FINAL)/ulsc_150.def
SPEED_NETLIST_V := $(SPEED_FINAL)/ulsc_150.v
SPEED_SPEF      := build/signoff/ulsc_150/parasitics/slow_1p08V_125C.spef
SPEED_CHECKS    := $(MAKE) --no-print-directory CHECK_DIR=$(SPEED_DIR)/checks
# Section 12.3 of the specification: a bank's clock at most 0.05 ns after its earliest read register
SPEED_BANK_LAG  := 0.05

.PHONY: speed-function speed-early speed-check-floorplan speed-outline-check speed-pin-order-check speed-pin-order-check-bad \
        signoff-run-speed equivalence-speed speed-scan-check speed-hold-area-check speed-clock-tree-check \
        speed-clock-tree-check-bad speed-routed-floorplan-check speed-routed-outline-check

speed-early:
	$(call need_file,$(SPEED_DIR)/placed.def)
	signoff run signoff/ulsc_150.toml -j $(THREADS) --early $(SPEED_DIR)/placed.def --out build/signoff/speed_early

# The speed grade keeps the base's floorplan, so the base's settings are its floorplan's
speed-check-floorplan:
	$(call need_file,$(SPEED_DIR)/placed.def)
	$(FLOORPLAN_CHECK) flow/settings.mk --def $(SPEED_DIR)/placed.def

speed-outline-check:
	$(call need_file,$(SPEED_DIR)/placed.def)
	python3 scripts/check_outline.py --settings flow/settings.mk --def $(SPEED_DIR)/placed.def --lef $(CELL_LEF) \
	    $(MACRO_LEFS)

speed-routed-floorplan-check:
	$(call need_file,$(SPEED_DEF))
	$(FLOORPLAN_CHECK) flow/settings.mk --def $(SPEED_DEF)

speed-routed-outline-check:
	$(call need_file,$(SPEED_DEF))
	python3 scripts/check_outline.py --settings flow/settings.mk --def $(SPEED_DEF) --lef $(CELL_LEF) $(MACRO_LEFS)

# Every port where the base's tables put it
speed-pin-order-check:
	$(call need_file,$(SPEED_DEF))
	$(PIN_ORDER) --def $(SPEED_DEF) --out $(PORTS_DIR)/pin_orders_speed --check doc --rows-only

# A speed layout with m_cmd_tready moved 30 um north must be refused
speed-pin-order-check-bad:
	$(call need_file,$(SPEED_DEF))
	@mkdir -p $(PORTS_DIR)/pin_orders_speed_bad
	python3 tests/cases/pin_order_bad/derive.py $(SPEED_DEF) $(PORTS_DIR)/pin_orders_speed_bad/ulsc_150.def
	! $(PIN_ORDER) --def $(PORTS_DIR)/pin_orders_speed_bad/ulsc_150.def --out $(PORTS_DIR)/pin_orders_speed_bad \
	    --check doc --rows-only > $(PORTS_DIR)/pin_orders_speed_bad/check.txt
	grep -q "^FAIL pin_order_east.rst: line" $(PORTS_DIR)/pin_orders_speed_bad/check.txt
	grep -q "^PASS pin_order_west.rst" $(PORTS_DIR)/pin_orders_speed_bad/check.txt
	@echo "speed-pin-order-check-bad: the moved command pin was refused"

# ------------------------------------------------------------------------------
# Sign-off and own checks on the routed layout
# ------------------------------------------------------------------------------

signoff-run-speed:
	signoff run signoff/ulsc_150.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The speed grade's function checks, its bench at 6.666 ns among them
speed-function:
	signoff run signoff/ulsc_150.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/speed_function

equivalence-speed:
	$(call need_file,$(SPEED_NETLIST_V))
	$(EQUIVALENCE_JOB) $(SPEED_DIR)/equivalence $(SPEED_NETLIST_V) $(SPEED_DIR)/synth/stages $(RTL)

speed-scan-check:
	$(call need_file,$(SPEED_NETLIST_V))
	$(SPEED_CHECKS) scan-check SCAN_NETLIST=$(SPEED_NETLIST_V)

speed-hold-area-check:
	$(call need_file,$(SPEED_DEF))
	$(SPEED_CHECKS) hold-area-check LAYOUT_DEF=$(SPEED_DEF)

speed-clock-tree-check:
	$(call need_file,$(SPEED_DEF))
	$(call need_file,$(SPEED_SPEF))
	$(SPEED_CHECKS) clock-tree-check CLOCK_DEF=$(SPEED_DEF) CLOCK_SPEF=$(SPEED_SPEF) FLOW_SDC=$(SPEED_SDC) \
	    CLOCK_ARGS="--max-bank-lag $(SPEED_BANK_LAG)"

# A lag limit of 0.5 ns early must be refused at every bank
speed-clock-tree-check-bad:
	$(call need_file,$(SPEED_DEF))
	@mkdir -p $(SPEED_DIR)/checks/clock_bad
	! FLOW_SDC=$(SPEED_SDC) python3 scripts/clock_tree.py $(SPEED_DEF) $(SPEED_DIR)/checks/clock_bad --spef $(SPEED_SPEF) \
	    --max-bank-lag -0.5 --threads $(THREADS) > $(SPEED_DIR)/checks/clock_bad/check.txt
	test $$(grep -c "^FAIL bank lag" $(SPEED_DIR)/checks/clock_bad/check.txt) -eq 11
	@echo "speed-clock-tree-check-bad: the lag limit was refused at all eleven banks"

# ------------------------------------------------------------------------------
# Failing endpoints by path class
# ------------------------------------------------------------------------------

# A layout's setup endpoints within 1 ns of failing at 6.666 ns, on its global routes, sorted into the classes of
# the specification's section 12.2: make speed-classes CLASS_LAYOUT=build/flow (the base) or build/speed
CLASS_LAYOUT ?= $(SPEED_DIR)
CLASS_NAME   := $(notdir $(CLASS_LAYOUT))
CLASS_DIR    := $(SPEED_DIR)/classes

.PHONY: speed-classes speed-classes-signoff speed-classes-bad

speed-classes:
	$(call need_file,$(CLASS_LAYOUT)/grouted.odb)
	@mkdir -p $(CLASS_DIR)
	FLOW_DIR=$(CLASS_LAYOUT) CLASS_STAGE=grouted CLASS_SDC=$(SPEED_SDC) CLASS_PARASITICS=global_routing \
	    CLASS_SLACK_MAX=1.0 CLASS_OUT=$(CLASS_DIR)/$(CLASS_NAME)_grouted.txt \
	    $(RUN) $(CLASS_DIR)/$(CLASS_NAME)_grouted.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(CLASS_DIR)/$(CLASS_NAME)_grouted.txt --rst $(CLASS_DIR)/$(CLASS_NAME)_classes.rst

# The same classes on the routed layout with sign-off's slow-corner extraction
speed-classes-signoff:
	$(call need_file,$(SPEED_FINAL)/ulsc.odb)
	$(call need_file,$(SPEED_SPEF))
	@mkdir -p $(CLASS_DIR)
	FLOW_DIR=$(SPEED_FINAL) CLASS_STAGE=ulsc CLASS_SDC=$(SPEED_SDC) CLASS_PARASITICS=$(SPEED_SPEF) \
	    CLASS_SLACK_MAX=1.0 CLASS_OUT=$(CLASS_DIR)/signoff_routed.txt \
	    $(RUN) $(CLASS_DIR)/signoff_routed.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(CLASS_DIR)/signoff_routed.txt --rst $(CLASS_DIR)/signoff_classes.rst

# An endpoint that no class takes, and a line without a slack, must each be refused
speed-classes-bad:
	@mkdir -p $(CLASS_DIR)
	! python3 scripts/path_classes.py tests/cases/path_classes_bad/unknown.txt > $(CLASS_DIR)/bad_unknown.txt 2>&1
	grep -q "no class takes these endpoints" $(CLASS_DIR)/bad_unknown.txt
	! python3 scripts/path_classes.py tests/cases/path_classes_bad/unparsed.txt > $(CLASS_DIR)/bad_unparsed.txt 2>&1
	grep -q "unparsed line 3" $(CLASS_DIR)/bad_unparsed.txt
	@echo "speed-classes-bad: the unknown endpoint and the unparsed line were refused"
