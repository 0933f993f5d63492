# ==============================================================================
# lp.mk  Low-power revision on the base's die and pins
# ==============================================================================

# The low-power revision runs the base's stages, floorplan, pin, grid, spare and clock scripts among them, from its
# own synthesis of the patched RTL at 7.518 ns, into build/lp/, with the settings of flow/lp/settings.mk over the
# base's.

LP_DIR      := build/lp
LP_FINAL    := $(LP_DIR)/final
LP_SETTINGS := flow/lp/settings.mk
LP_SDC      := constraints/ulsc_lp_func.sdc
LP_SDCS     := constraints/ulsc_lp_func.sdc constraints/ulsc_lp_shift.sdc
LP_PIN_DEF  := build/flow/pins.def

# The patched RTL from make lp-sources, which every layout target makes first. It is read when a recipe runs, so
# that the copy made earlier in the same call is taken; with no copy the layout stops rather than take the frozen RTL.
LP_SRC     := build/lp/src
LP_RTL_DIR  = $(if $(wildcard $(LP_SRC)/rtl/*.sv),$(LP_SRC)/rtl,$(error $(LP_SRC)/rtl holds no patched RTL))
LP_RTL      = $(wildcard $(LP_RTL_DIR)/ulsc_pkg.sv) \
              $(sort $(filter-out $(LP_RTL_DIR)/ulsc_pkg.sv,$(wildcard $(LP_RTL_DIR)/ulsc*.sv)))

# Each setting as NAME='VALUE', since a cell list holds spaces. A setting given on make's command line, as for a
# trial, follows and wins.
LP_NAMES    := $(shell sed -n 's/^export \([A-Z0-9_]*\) *:=.*/\1/p' $(LP_SETTINGS))
LP_VARS     := $(shell sed -n "s/^export \([A-Z0-9_]*\) *:= *\(.*[^ ]\) *$$/\1='\2'/p" $(LP_SETTINGS)) \
               $(foreach name,$(LP_NAMES),$(if $(filter command line,$(origin $(name))),$(name)='$($(name))'))
LP_MAKE      = $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) NETLIST=$(LP_DIR)/synth/ulsc.v RTL="$(LP_RTL)" \
               PINS_SCRIPT=flow/speed/pins.tcl PINS_INPUTS=$(LP_PIN_DEF) BASE_PIN_DEF=$(LP_PIN_DEF) \
               FLOW_SDC=$(LP_SDC) SDC="$(LP_SDCS)" SYNTH_SDC=$(LP_SDC) FLOW_SETTINGS=$(LP_SETTINGS) $(LP_VARS)

.PHONY: lp lp-base-pins lp-synth lp-place lp-cts lp-grouted lp-stage lp-rtl

# The layout to GDS with its pictures, and the hand-off files under the revision's name
lp: lp-sources lp-base-pins
	@echo "lp: RTL from $(LP_RTL_DIR)"
	$(LP_MAKE) layout
	@for kind in odb def v gds; do \
	    cp $(LP_FINAL)/ulsc.$$kind $(LP_FINAL)/ulsc_lp.$$kind.$$$$.new && \
	    mv -f $(LP_FINAL)/ulsc_lp.$$kind.$$$$.new $(LP_FINAL)/ulsc_lp.$$kind; done
	@echo "lp: $(LP_FINAL)/ulsc_lp.def"

# The RTL list that synthesis takes
lp-rtl:
	@echo "$(LP_RTL)"

lp-synth: lp-sources
	$(LP_MAKE) synth

lp-place: lp-sources lp-base-pins
	$(LP_MAKE) place

lp-cts: lp-sources lp-base-pins
	$(LP_MAKE) cts

lp-grouted: lp-sources lp-base-pins
	$(LP_MAKE) $(LP_DIR)/grouted.odb

# The base's pin stage, brought up to date first, gives the revision its pins
lp-base-pins:
	$(MAKE) --no-print-directory $(basename $(LP_PIN_DEF)).odb

# Any base target on the revision's folder and settings: make lp-stage TARGET=NAME
lp-stage: lp-sources
	@test -n "$(TARGET)" || (echo "lp-stage: name the target in TARGET"; exit 1)
	$(LP_MAKE) $(TARGET)

# ------------------------------------------------------------------------------
# Judging a layout before routing
# ------------------------------------------------------------------------------

# Timing, hold, area, clock cells by size, gated registers, power and the overflow of a global route, of a placed
# or clock-tree database: make lp-judge LP_STAGE=placed or cts. LP_WORK names another folder of the same revision,
# such as a trial's. Workload power comes from make stage-power.
LP_STAGE ?= cts
LP_WORK ?= $(LP_DIR)
LP_ENV   = env FLOW_DIR=$(LP_WORK) FLOW_SDC=$(LP_SDC) $(LP_VARS)
LP_JUDGE = $(LP_WORK)/reports/judge_$(LP_STAGE)

.PHONY: lp-judge lp-script

lp-judge:
	$(call need_file,$(LP_WORK)/$(LP_STAGE).odb)
	@mkdir -p $(LP_WORK)/reports
	JUDGE_STAGE=$(LP_STAGE) $(LP_ENV) $(RUN) $(LP_WORK)/logs/judge_$(LP_STAGE).log $(LAYOUT) flow/lp/judge.tcl
	@cat $(LP_JUDGE).txt
	@# The router writes no congestion report where nothing overflows
	@test -f $(LP_JUDGE)_congestion.rpt || : > $(LP_JUDGE)_congestion.rpt
	python3 flow/congestion_map.py $(LP_WORK)/logs/judge_$(LP_STAGE).log $(LP_JUDGE)_congestion.rpt \
	    > $(LP_JUDGE)_congestion.txt
	@head -8 $(LP_JUDGE)_congestion.txt

# A script of one's own on the revision's databases, with its settings: make lp-script SCRIPT=FILE
lp-script:
	@test -n "$(SCRIPT)" || (echo "lp-script: name the script in SCRIPT"; exit 1)
	$(LP_ENV) $(LAYOUT) $(SCRIPT)

# ------------------------------------------------------------------------------
# Setup endpoints by path class
# ------------------------------------------------------------------------------

# A stage's setup endpoints within 1 ns of failing, sorted into the classes of path_classes.py, and every clock
# gate's enable with its lead on its registers: make lp-classes LP_CLASS_STAGE=placed, cts or grouted. The
# placed and clock-tree stages are timed on placement estimates, the globally routed one on its routes.
LP_CLASS_STAGE ?= grouted
LP_CLASS_DIR   := $(LP_WORK)/classes
LP_CLASS_WIRES  = $(if $(filter grouted,$(LP_CLASS_STAGE)),global_routing,placement)

.PHONY: lp-classes lp-classes-bad

lp-classes:
	$(call need_file,$(LP_WORK)/$(LP_CLASS_STAGE).odb)
	@mkdir -p $(LP_CLASS_DIR)
	FLOW_DIR=$(LP_WORK) CLASS_STAGE=$(LP_CLASS_STAGE) CLASS_SDC=$(LP_SDC) CLASS_PARASITICS=$(LP_CLASS_WIRES) \
	    CLASS_SLACK_MAX=1.0 CLASS_OUT=$(LP_CLASS_DIR)/$(LP_CLASS_STAGE).txt \
	    CLASS_GATES=$(LP_CLASS_DIR)/$(LP_CLASS_STAGE)_gates.txt \
	    $(RUN) $(LP_CLASS_DIR)/$(LP_CLASS_STAGE).log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(LP_CLASS_DIR)/$(LP_CLASS_STAGE).txt \
	    --gates $(LP_CLASS_DIR)/$(LP_CLASS_STAGE)_gates.txt --rst $(LP_CLASS_DIR)/$(LP_CLASS_STAGE)_classes.rst

# A gate list with a line cut short, and one without gates, must each be refused
lp-classes-bad:
	$(call need_file,$(LP_CLASS_DIR)/$(LP_CLASS_STAGE)_gates.txt)
	@mkdir -p $(LP_CLASS_DIR)/bad
	sed '2s/ [^ ]*$$//' $(LP_CLASS_DIR)/$(LP_CLASS_STAGE)_gates.txt > $(LP_CLASS_DIR)/bad/cut_gates.txt
	! python3 scripts/path_classes.py $(LP_CLASS_DIR)/$(LP_CLASS_STAGE).txt --gates $(LP_CLASS_DIR)/bad/cut_gates.txt \
	    > $(LP_CLASS_DIR)/bad/cut.txt 2>&1
	grep -q "unparsed gate line 2" $(LP_CLASS_DIR)/bad/cut.txt
	grep "^#" $(LP_CLASS_DIR)/$(LP_CLASS_STAGE)_gates.txt > $(LP_CLASS_DIR)/bad/no_gates.txt
	! python3 scripts/path_classes.py $(LP_CLASS_DIR)/$(LP_CLASS_STAGE).txt --gates $(LP_CLASS_DIR)/bad/no_gates.txt \
	    > $(LP_CLASS_DIR)/bad/empty.txt 2>&1
	grep -q "lists no clock gate" $(LP_CLASS_DIR)/bad/empty.txt
	@echo "lp-classes-bad: the cut gate line and the list without gates were refused"
