# ==============================================================================
# ulsc_480.mk  Layout of the 480-user derivative on its own outline
# ==============================================================================

# The derivative's floorplan is the compact's arrangement with taller banks, so its stages run the compact's outline,
# pin, grid, anchor, spare and clock scripts with the 512-deep masters, and the base's other stages.

U480_SETTINGS := flow/ulsc_480/settings.mk
U480_SDC      := constraints/ulsc_480_func.sdc
U480_MEASURE  := build/ulsc_480_measure

# Each setting as NAME='VALUE', with continued lines joined and the base's variables in it expanded here. A setting
# given on make's command line, as for a trial, follows and wins.
U480_NAMES    := $(shell sed -n 's/^export \([A-Z0-9_]*\) *:=.*/\1/p' $(U480_SETTINGS))
U480_JOINED   := sed -e ':a' -e '/\\$$/N' -e 's/\\\n */ /' -e 'ta' $(U480_SETTINGS)
$(foreach name,$(U480_NAMES),$(eval U480_VALUE_$(name) := $(shell $(U480_JOINED) | \
    sed -n 's/^export $(name) *:= *\(.*[^ ]\) *$$/\1/p')))
U480_VARS     := $(foreach name,$(U480_NAMES),$(name)='$(U480_VALUE_$(name))') \
                 $(foreach name,$(U480_NAMES),$(if $(filter command line,$(origin $(name))),$(name)='$($(name))'))

# Settings of the derivative over the base's, as one file for the checks
U480_MERGED   := $(U480_DIR)/settings.mk

$(U480_MERGED): flow/settings.mk $(U480_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

# The layout folder that the targets below work on: build/ulsc_480, or a trial's folder under it
U480_WORK ?= $(U480_DIR)

# ------------------------------------------------------------------------------
# First measurement: the frozen RTL with 512-deep banks
# ------------------------------------------------------------------------------

# The released wrappers keep their module names and ports and take the 512-deep macros, address MSB tied low
U480_MEASURE_SRC := $(U480_MEASURE)/src
U480_MEASURE_RTL  = $(wildcard $(U480_MEASURE_SRC)/rtl/ulsc_pkg.sv) \
                    $(sort $(filter-out $(U480_MEASURE_SRC)/rtl/ulsc_pkg.sv,$(wildcard $(U480_MEASURE_SRC)/rtl/ulsc*.sv)))

$(U480_MEASURE_SRC)/stamp: $(call hashed,$(RTL))
	. scripts/build_lock.sh && \
	rm -rf $(U480_MEASURE_SRC) && \
	mkdir -p $(U480_MEASURE_SRC) && \
	git ls-files -z rtl | xargs -0 cp --parents -t $(U480_MEASURE_SRC) && \
	sed -i -e 's/RM_IHPSG13_1P_256x\(64\|32\)_c2_bm_bist/RM_IHPSG13_1P_512x\1_c2_bm_bist/' \
	    -e "s/(address)/({1'b0, address})/" $(U480_MEASURE_SRC)/rtl/ulsc_sram_256x64.sv \
	    $(U480_MEASURE_SRC)/rtl/ulsc_sram_256x32.sv && \
	test $$(grep -c "512x\|{1'b0, address}" $(U480_MEASURE_SRC)/rtl/ulsc_sram_256x*.sv | \
	    awk -F: '{ s += $$2 } END { print s }') -eq 6 && \
	touch $@

# The production constraints, with single-cycle reads
$(U480_MEASURE)/synth/ulsc.v: $(U480_MEASURE_SRC)/stamp $(call hashed,$(SYNTH_SCRIPT) $(U480_SETTINGS) \
        constraints/ulsc_prod_func.sdc)
	@mkdir -p $(@D) $(U480_MEASURE)/logs
	. scripts/build_lock.sh && \
	env $(U480_VARS) SYNTH_SDC=constraints/ulsc_prod_func.sdc $(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) \
	    $(U480_MEASURE_RTL) > $(U480_MEASURE)/logs/synth.log 2>&1 || (tail -30 $(U480_MEASURE)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(U480_MEASURE)/logs/synth.log

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The stages of one layout folder: $(call u480_stages,FOLDER,NETLIST,SDC)
define u480_stages
$(1)/floorplan.odb: $(2) $$(call hashed,flow/compact/floorplan.tcl $(U480_SETTINGS) $(3) flow/lib.tcl)
	env FLOW_DIR=$(1) NETLIST=$(2) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/floorplan.log $$(LAYOUT) \
	    flow/compact/floorplan.tcl
	@grep "^floorplan:" $(1)/logs/floorplan.log

$(1)/scan_swap.odb: $(1)/floorplan.odb $$(call hashed,flow/scan_swap.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/scan_swap.log $$(LAYOUT) flow/scan_swap.tcl

$(1)/pins.odb: $(1)/scan_swap.odb $$(call hashed,flow/compact/pins.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/pins.log $$(LAYOUT) flow/compact/pins.tcl

$(1)/pdn.odb: $(1)/pins.odb $$(call hashed,flow/compact/pdn.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/pdn.log $$(LAYOUT) flow/compact/pdn.tcl

$(1)/global.odb: $(1)/pdn.odb $$(call hashed,flow/compact/place_global.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/global.log $$(LAYOUT) flow/compact/place_global.tcl
	@grep "^place:" $(1)/logs/global.log

$(1)/spares.odb: $(1)/global.odb $$(call hashed,flow/compact/spares.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/spares.log $$(LAYOUT) flow/compact/spares.tcl
	@grep "^spares:" $(1)/logs/spares.log

$(1)/stitched.odb: $(1)/spares.odb $$(call hashed,flow/scan_stitch.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/scan_stitch.log $$(LAYOUT) flow/scan_stitch.tcl

$(1)/placed.odb: $(1)/stitched.odb $$(call hashed,flow/place.tcl)
	env PLACE_STEP=detail FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/placed.log $$(LAYOUT) \
	    flow/place.tcl

$(1)/placed.def $(1)/placed.v: $(1)/placed.odb

$(1)/reports/placed.txt: $(1)/placed.odb $$(call hashed,flow/report.tcl)
	@mkdir -p $$(@D)
	@rm -f $$@
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/report.log $$(LAYOUT) flow/report.tcl
	@cat $$@

$(1)/cts.odb: $(1)/placed.odb $$(call hashed,flow/compact/cts.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/cts.log $$(LAYOUT) flow/compact/cts.tcl

# The router writes its congestion report only where some gcell edge is over capacity, so an old one goes first
$(1)/grouted.odb $(1)/grouted.def: $(1)/cts.odb $$(call hashed,flow/global_route.tcl)
	rm -f $(1)/reports/congestion_routed.rpt
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/global_route.log $$(LAYOUT) flow/global_route.tcl

$(1)/reports/congestion_routed.txt: $(1)/grouted.odb flow/congestion_map.py
	@test -f $(1)/reports/congestion_routed.rpt || : > $(1)/reports/congestion_routed.rpt
	python3 flow/congestion_map.py --no-overflow $(1)/logs/global_route.log $(1)/reports/congestion_routed.rpt \
	    > $$@.$$$$$$$$.new || (head -8 $$@.$$$$$$$$.new; rm -f $$@.$$$$$$$$.new; exit 1); \
	mv -f $$@.$$$$$$$$.new $$@
	@head -8 $$@

$(1)/routed.odb: $(1)/reports/congestion_routed.txt $$(call hashed,flow/detail_route.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/detail_route.log $$(LAYOUT) flow/detail_route.tcl

$(1)/rerouted.odb: $(1)/routed.odb $$(call hashed,flow/ulsc_480/reroute.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/reroute.log $$(LAYOUT) flow/ulsc_480/reroute.tcl
	@grep "^reroute:" $(1)/logs/reroute.log

$(1)/final/ulsc.odb $(1)/final/ulsc.def $(1)/final/ulsc.v: $(1)/$$(U480_VALUE_FINAL_STAGE).odb $$(call hashed,flow/final.tcl)
	env FLOW_DIR=$(1) FLOW_SDC=$(3) $$(U480_VARS) $$(RUN) $(1)/logs/final.log $$(LAYOUT) flow/final.tcl

$(1)/final/ulsc.gds: $(1)/final/ulsc.def $$(call hashed,flow/gds.py)
	$$(KLAYOUT_PYTHON) flow/gds.py --def $$< --out $$@ --tech-lef $$(TECH_LEF) --lef $$(CELL_LEF) \
	    $$(U480_VALUE_MACRO_LEFS) --gds $$(CELL_GDS) $$(U480_VALUE_MACRO_GDS) --layers $$(LAYER_MAP) \
	    > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; exit 1)
	@tail -3 $(1)/logs/gds.log

# The kit's density rules count filler shapes, which only the GDS holds
$(1)/final/ulsc_filled.gds: $(1)/final/ulsc.gds $$(call hashed,flow/fill.py)
	$$(KLAYOUT_PYTHON) flow/fill.py --gds $$< --out $$@.new > $(1)/logs/fill.log 2>&1 || \
	    (tail -20 $(1)/logs/fill.log; exit 1)
	mv -f $$@.new $$@
	@grep "% of the die added" $(1)/logs/fill.log

$(1)/img/placed.png: $(1)/placed.def $$(call hashed,flow/picture.py)
	@mkdir -p $$(@D)
	$$(KLAYOUT_PYTHON) flow/picture.py placed --def $$< --out $$@ --width $$(PICTURE_WIDTH) --tech-lef $$(TECH_LEF) \
	    --lef $$(CELL_LEF) $$(U480_VALUE_MACRO_LEFS) > $(1)/logs/picture_placed.log 2>&1 || \
	    (tail -20 $(1)/logs/picture_placed.log; exit 1)
	@tail -1 $(1)/logs/picture_placed.log
	@test $$$$(stat -c %s $$@) -lt $$(PICTURE_BYTES) || (echo "$$@ is over $$(PICTURE_BYTES) bytes"; exit 1)
endef

$(eval $(call u480_stages,$(U480_MEASURE),$(U480_MEASURE)/synth/ulsc.v,constraints/ulsc_prod_func.sdc))
$(eval $(call u480_stages,$(U480_DIR),$(U480_DIR)/synth/ulsc.v,$(U480_SDC)))
ifneq ($(U480_WORK),$(U480_DIR))
$(eval $(call u480_stages,$(U480_WORK),$(U480_DIR)/synth/ulsc.v,$(U480_SDC)))
endif

# ------------------------------------------------------------------------------
# Measurement targets
# ------------------------------------------------------------------------------

.PHONY: ulsc_480-measure ulsc_480-measure-classes ulsc_480-measure-reads

ulsc_480-measure: $(U480_MEASURE)/reports/placed.txt $(U480_MEASURE)/grouted.odb

# Setup endpoints of the measurement within 1.5 ns of failing on its global routes, with its clock tree, timed as
# sign-off times the functional mode, sorted by path class
U480_MEASURE_CLASSES := $(U480_MEASURE)/classes

ulsc_480-measure-classes: $(U480_MEASURE)/grouted.odb
	@mkdir -p $(U480_MEASURE_CLASSES)
	env FLOW_DIR=$(U480_MEASURE) CLASS_STAGE=grouted CLASS_SDC=constraints/ulsc_prod_func.sdc \
	    CLASS_PARASITICS=global_routing CLASS_SLACK_MAX=1.5 CLASS_OUT=$(U480_MEASURE_CLASSES)/grouted.txt $(U480_VARS) \
	    $(RUN) $(U480_MEASURE_CLASSES)/grouted.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(U480_MEASURE_CLASSES)/grouted.txt --rst $(U480_MEASURE_CLASSES)/grouted_classes.rst

# Each bank's worst read path term by term, and its worst input paths
ulsc_480-measure-reads: $(U480_MEASURE)/grouted.odb
	@mkdir -p $(U480_MEASURE_CLASSES)
	env FLOW_DIR=$(U480_MEASURE) READS_STAGE=grouted READS_SDC=constraints/ulsc_prod_func.sdc \
	    READS_OUT=$(U480_MEASURE_CLASSES)/bank_reads.txt $(U480_VARS) \
	    $(RUN) $(U480_MEASURE_CLASSES)/bank_reads.log $(LAYOUT) flow/ulsc_480/bank_reads.tcl
	@cat $(U480_MEASURE_CLASSES)/bank_reads.txt

# ------------------------------------------------------------------------------
# Layout of the derivative's RTL
# ------------------------------------------------------------------------------

# The RTL files of the design description, read when a recipe runs, so that the sources made earlier in the same
# call are taken
U480_RTL = $(shell python3 -c "import json; print(' '.join(path for path in json.load(open('$(U480_DESIGN)'))['files'] \
               if '/rtl/' in path))")

$(U480_DIR)/synth/ulsc.v: $(U480_SOURCES)/stamp $(call hashed,$(SYNTH_SCRIPT) $(U480_SETTINGS) $(U480_SDC))
	@mkdir -p $(@D) $(U480_DIR)/logs
	. scripts/build_lock.sh && \
	env $(U480_VARS) SYNTH_SDC=$(U480_SDC) $(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(U480_RTL) \
	    > $(U480_DIR)/logs/synth.log 2>&1 || (tail -30 $(U480_DIR)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(U480_DIR)/logs/synth.log

.PHONY: ulsc_480 ulsc_480-synth ulsc_480-place ulsc_480-trial ulsc_480-picture

ulsc_480-synth: $(U480_DIR)/synth/ulsc.v

ulsc_480-place: $(U480_WORK)/reports/placed.txt

# The trial ends at global routing without overflow, but for edges that keep free tracks
ulsc_480-trial: $(U480_WORK)/reports/placed.txt $(U480_WORK)/reports/congestion_routed.txt

# The layout to GDS, and the hand-off files under the derivative's name
ulsc_480: $(U480_DIR)/final/ulsc_filled.gds
	@for kind in odb def v; do \
	    cp $(U480_DIR)/final/ulsc.$$kind $(U480_DIR)/final/ulsc_480.$$kind.$$$$.new && \
	    mv -f $(U480_DIR)/final/ulsc_480.$$kind.$$$$.new $(U480_DIR)/final/ulsc_480.$$kind; done
	@cp $(U480_DIR)/final/ulsc_filled.gds $(U480_DIR)/final/ulsc_480.gds.$$$$.new && \
	    mv -f $(U480_DIR)/final/ulsc_480.gds.$$$$.new $(U480_DIR)/final/ulsc_480.gds
	@echo "ulsc_480: $(U480_DIR)/final/ulsc_480.def"

ulsc_480-picture: $(U480_WORK)/img/placed.png

# ------------------------------------------------------------------------------
# Judging a layout
# ------------------------------------------------------------------------------

.PHONY: ulsc_480-early ulsc_480-signoff-timing ulsc_480-judge ulsc_480-classes ulsc_480-reads ulsc_480-clock-tree-check ulsc_480-script

ulsc_480-early:
	$(call need_file,$(U480_WORK)/placed.def)
	signoff run $(U480_CONFIG) -j $(THREADS) --early $(U480_WORK)/placed.def --out build/signoff/ulsc_480_early

# Sign-off's extraction, slack, clock and electrical checks on the routed layout, between whole runs
ulsc_480-signoff-timing:
	$(call need_file,$(U480_DIR)/final/ulsc_480.def)
	signoff run $(U480_CONFIG) -j $(THREADS) --only parasitics,slack,clocks,electrical --out build/signoff/ulsc_480_timing

# Timing with the scan controls held, hold, area, clock cells and a global route's congestion of a placed or
# clock-tree database, by the low-power revision's judge: make ulsc_480-judge U480_STAGE=placed or cts
U480_STAGE ?= placed
U480_JUDGE  = $(U480_WORK)/reports/judge_$(U480_STAGE)

ulsc_480-judge:
	$(call need_file,$(U480_WORK)/$(U480_STAGE).odb)
	@mkdir -p $(U480_WORK)/reports
	env JUDGE_STAGE=$(U480_STAGE) FLOW_DIR=$(U480_WORK) FLOW_SDC=$(U480_SDC) $(U480_VARS) \
	    $(RUN) $(U480_WORK)/logs/judge_$(U480_STAGE).log $(LAYOUT) flow/lp/judge.tcl
	@cat $(U480_JUDGE).txt
	@test -f $(U480_JUDGE)_congestion.rpt || : > $(U480_JUDGE)_congestion.rpt
	python3 flow/congestion_map.py $(U480_WORK)/logs/judge_$(U480_STAGE).log $(U480_JUDGE)_congestion.rpt \
	    > $(U480_JUDGE)_congestion.txt
	@head -8 $(U480_JUDGE)_congestion.txt

# Setup endpoints within 1 ns of failing on the global routes, by path class
ulsc_480-classes:
	$(call need_file,$(U480_WORK)/grouted.odb)
	@mkdir -p $(U480_WORK)/classes
	env FLOW_DIR=$(U480_WORK) CLASS_STAGE=grouted CLASS_SDC=$(U480_SDC) CLASS_PARASITICS=global_routing \
	    CLASS_SLACK_MAX=1.0 CLASS_OUT=$(U480_WORK)/classes/grouted.txt $(U480_VARS) \
	    $(RUN) $(U480_WORK)/classes/grouted.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(U480_WORK)/classes/grouted.txt --rst $(U480_WORK)/classes/grouted_classes.rst

# Read and input paths of every bank on the global routes
ulsc_480-reads:
	$(call need_file,$(U480_WORK)/grouted.odb)
	@mkdir -p $(U480_WORK)/classes
	env FLOW_DIR=$(U480_WORK) READS_STAGE=grouted READS_SDC=$(U480_SDC) READS_OUT=$(U480_WORK)/classes/bank_reads.txt \
	    $(U480_VARS) $(RUN) $(U480_WORK)/classes/bank_reads.log $(LAYOUT) flow/ulsc_480/bank_reads.tcl
	@cat $(U480_WORK)/classes/bank_reads.txt

# Insertion and skew of the derivative's tree. The open timer prices a clock trunk by the platform's clock wire,
# well above the trunk's own layers, so the check reads the flow's extraction of the routed layout by default.
U480_CLOCK_DEF  ?= $(U480_WORK)/final/ulsc.def
U480_CLOCK_SPEF ?= $(U480_WORK)/parasitics/slow.spef

ulsc_480-clock-tree-check:
	$(call need_file,$(U480_CLOCK_DEF))
	$(if $(U480_CLOCK_SPEF),$(call need_file,$(U480_CLOCK_SPEF)))
	env FLOW_SDC=$(U480_SDC) $(U480_VARS) python3 scripts/clock_tree.py $(U480_CLOCK_DEF) $(U480_WORK)/checks/clock \
	    $(if $(U480_CLOCK_SPEF),--spef $(U480_CLOCK_SPEF)) --threads $(THREADS)

# A script of one's own on a derivative folder's databases, with its settings: make ulsc_480-script SCRIPT=FILE
ulsc_480-script:
	@test -n "$(SCRIPT)" || (echo "ulsc_480-script: name the script in SCRIPT"; exit 1)
	env FLOW_DIR=$(U480_WORK) FLOW_SDC=$(U480_SDC) $(U480_VARS) $(LAYOUT) $(SCRIPT)

# ------------------------------------------------------------------------------
# Floorplan and outline checks
# ------------------------------------------------------------------------------

U480_LEFS            = $(CELL_LEF) $(U480_VALUE_MACRO_LEFS)
U480_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --pdn flow/compact/pdn.tcl --lef $(U480_LEFS) \
                       --settings $(U480_MERGED)
U480_OUTLINE_CHECK   = python3 scripts/check_outline.py --settings $(U480_MERGED) --lef $(U480_LEFS)
U480_BAD_DIR         = $(U480_WORK)/checks_bad

.PHONY: ulsc_480-floorplan-check ulsc_480-floorplan-check-bad ulsc_480-outline-check ulsc_480-outline-check-bad

ulsc_480-floorplan-check: $(U480_MERGED)
	$(call need_file,$(U480_WORK)/placed.def)
	$(U480_FLOORPLAN_CHECK) --def $(U480_WORK)/placed.def

# A layout with the log bank beside the configuration bank in R5, which leaves a neck in the west column and no
# south band, must be refused
ulsc_480-floorplan-check-bad: $(U480_MERGED)
	$(call need_file,$(U480_WORK)/placed.def)
	@mkdir -p $(U480_BAD_DIR)
	python3 tests/cases/ulsc_480_floorplan_bad/derive.py $(U480_WORK)/placed.def $(U480_BAD_DIR)/placed.def
	! $(U480_FLOORPLAN_CHECK) --def $(U480_BAD_DIR)/placed.def > $(U480_BAD_DIR)/floorplan.txt
	grep -q "^FAIL column .*neck beside u_oam.u_log_bank.u_macro" $(U480_BAD_DIR)/floorplan.txt
	grep -q "^FAIL log bank " $(U480_BAD_DIR)/floorplan.txt
	@echo "ulsc_480-floorplan-check-bad: the log bank beside the configuration bank was refused"

ulsc_480-outline-check: $(U480_MERGED)
	$(call need_file,$(U480_WORK)/placed.def)
	$(U480_OUTLINE_CHECK) --def $(U480_WORK)/placed.def

# An outline derived from the synthesized cell area instead of the placed one, and a die 3% taller with a stray
# port, must be refused
ulsc_480-outline-check-bad: $(U480_MERGED)
	$(call need_file,$(U480_WORK)/placed.def)
	@mkdir -p $(U480_BAD_DIR)
	python3 tests/cases/ulsc_480_outline_bad/derive.py $(U480_MERGED) $(U480_BAD_DIR)/settings.mk
	! python3 scripts/check_outline.py --settings $(U480_BAD_DIR)/settings.mk --lef $(U480_LEFS) \
	    --def $(U480_WORK)/placed.def > $(U480_BAD_DIR)/outline_start.txt
	grep -q "^FAIL start utilization" $(U480_BAD_DIR)/outline_start.txt
	grep -q "^FAIL derivation" $(U480_BAD_DIR)/outline_start.txt
	python3 scripts/outline_fault.py $(U480_WORK)/placed.def $(U480_BAD_DIR)/outline.def
	! $(U480_OUTLINE_CHECK) --def $(U480_BAD_DIR)/outline.def > $(U480_BAD_DIR)/outline.txt
	grep -q "^FAIL aspect die" $(U480_BAD_DIR)/outline.txt
	grep -q "^FAIL pins.*s_est_tvalid on north" $(U480_BAD_DIR)/outline.txt
	@echo "ulsc_480-outline-check-bad: the outline from the synthesized area and the tall die were refused"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

U480_NETLIST    := $(U480_DIR)/final/ulsc_480.v
U480_STAGES     := $(U480_DIR)/synth/stages
U480_PROOF      := $(U480_DIR)/equivalence
U480_PROOF_BAD  := $(U480_DIR)/equivalence_bad
U480_PROOF_JOB   = env $(U480_VARS) $(EQUIVALENCE_JOB)

.PHONY: ulsc_480-equivalence ulsc_480-equivalence-bad ulsc_480-equivalence-summary-bad

# The routed netlist against the patched RTL, with the 512-deep macros compared at their pins
ulsc_480-equivalence: $(U480_SOURCES)/stamp
	$(call need_file,$(U480_NETLIST))
	@test -d $(U480_STAGES) || { echo "$(U480_STAGES) is missing"; exit 1; }
	$(U480_PROOF_JOB) $(U480_PROOF) $(U480_NETLIST) $(U480_STAGES) $(U480_RTL)

# A netlist with one gate of the register address decode changed must be found different (exit 1), not merely undecided
ulsc_480-equivalence-bad: $(U480_SOURCES)/stamp
	$(call need_file,$(U480_NETLIST))
	@mkdir -p $(U480_PROOF_BAD)/cases
	python3 tests/cases/ulsc_480_equivalence_bad/derive.py $(U480_NETLIST) $(U480_PROOF_BAD)/cases/ulsc_480.v
	status=0; $(U480_PROOF_JOB) $(U480_PROOF_BAD)/gate $(U480_PROOF_BAD)/cases/ulsc_480.v $(U480_STAGES) $(U480_RTL) \
	    > $(U480_PROOF_BAD)/gate.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q "^equivalence: FAIL .*verdict NOT" $(U480_PROOF_BAD)/gate.log
	@echo "ulsc_480-equivalence-bad: the changed gate was found different"

# The derivative's report with one compare point left undecided and its verdict kept must fail the summary
ulsc_480-equivalence-summary-bad:
	$(call need_file,$(U480_PROOF)/report.json)
	@mkdir -p $(U480_PROOF_BAD)/undecided
	python3 tests/cases/equivalence_summary_bad/derive.py $(U480_PROOF)/report.json $(U480_PROOF_BAD)/undecided/report.json
	status=0; $(EQUIVALENCE_JOB) --summary $(U480_PROOF_BAD)/undecided > $(U480_PROOF_BAD)/undecided.txt || status=$$?; \
	    cat $(U480_PROOF_BAD)/undecided.txt; test $$status -eq 6
	grep -q "^equivalence: FAIL undecided 1, unproven 1$$" $(U480_PROOF_BAD)/undecided.txt
	@echo "ulsc_480-equivalence-summary-bad: the undecided compare point failed the summary"
