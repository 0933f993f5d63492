# ==============================================================================
# compact.mk  Compact derivative on its own outline
# ==============================================================================

# The compact derivative is the base's netlist laid out on its own outline. Its own scripts set the outline,
# pins, grid, spares and clock trunk; the other stages are the base's, with the compact's settings.

COMPACT_DIR      := build/compact
COMPACT_FINAL    := $(COMPACT_DIR)/final
COMPACT_LOGS     := $(COMPACT_DIR)/logs
COMPACT_SETTINGS := flow/compact/settings.mk
# The production rules hold from the first run, and the production constraints state exactly them
COMPACT_SDC      := constraints/ulsc_prod_func.sdc

# Settings of the compact over the base's, as one file for the checks and as variables for the stages
COMPACT_MERGED   := $(COMPACT_DIR)/settings.mk
COMPACT_ENV      := $(shell sed -n 's/^export \([A-Z0-9_]*\) *:= *\(.*[^ ]\) *$$/\1=\2/p' $(COMPACT_SETTINGS))

COMPACT_RUN      := env FLOW_DIR=$(COMPACT_DIR) FLOW_SDC=$(COMPACT_SDC) $(COMPACT_ENV) $(RUN)
COMPACT_COMMON   := $(call hashed,flow/lib.tcl flow/run_stage.py flow/settings.mk $(COMPACT_SETTINGS) $(COMPACT_SDC))
COMPACT_NETLIST  := build/flow/synth/ulsc.v
COMPACT_LAYOUT   := $(LAYOUT)

.PHONY: compact compact-place compact-floorplan compact-early compact-check-floorplan compact-check-floorplan-bad \
        compact-picture compact-outline-check compact-outline-check-bad signoff-run-compact equivalence-compact

$(COMPACT_MERGED): flow/settings.mk $(COMPACT_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

compact-floorplan: $(COMPACT_DIR)/pdn.odb

$(COMPACT_DIR)/floorplan.odb: $(COMPACT_NETLIST) $(call hashed,flow/compact/floorplan.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/floorplan.log $(COMPACT_LAYOUT) flow/compact/floorplan.tcl
	@grep "^floorplan:" $(COMPACT_LOGS)/floorplan.log

$(COMPACT_DIR)/scan_swap.odb: $(COMPACT_DIR)/floorplan.odb $(call hashed,flow/scan_swap.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/scan_swap.log $(COMPACT_LAYOUT) flow/scan_swap.tcl

$(COMPACT_DIR)/pins.odb: $(COMPACT_DIR)/scan_swap.odb $(call hashed,flow/compact/pins.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/pins.log $(COMPACT_LAYOUT) flow/compact/pins.tcl

$(COMPACT_DIR)/pdn.odb: $(COMPACT_DIR)/pins.odb $(call hashed,flow/compact/pdn.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/pdn.log $(COMPACT_LAYOUT) flow/compact/pdn.tcl

$(COMPACT_DIR)/global.odb: $(COMPACT_DIR)/pdn.odb $(call hashed,flow/compact/place_global.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/global.log $(COMPACT_LAYOUT) flow/compact/place_global.tcl
	@grep "^place:" $(COMPACT_LOGS)/global.log

$(COMPACT_DIR)/spares.odb: $(COMPACT_DIR)/global.odb $(call hashed,flow/compact/spares.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/spares.log $(COMPACT_LAYOUT) flow/compact/spares.tcl
	@grep "^spares:" $(COMPACT_LOGS)/spares.log

$(COMPACT_DIR)/stitched.odb: $(COMPACT_DIR)/spares.odb $(call hashed,flow/scan_stitch.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/scan_stitch.log $(COMPACT_LAYOUT) flow/scan_stitch.tcl

$(COMPACT_DIR)/placed.odb: $(COMPACT_DIR)/stitched.odb $(call hashed,flow/place.tcl) $(COMPACT_COMMON)
	PLACE_STEP=detail $(COMPACT_RUN) $(COMPACT_LOGS)/placed.log $(COMPACT_LAYOUT) flow/place.tcl

$(COMPACT_DIR)/placed.def $(COMPACT_DIR)/placed.v: $(COMPACT_DIR)/placed.odb

compact-place: $(COMPACT_DIR)/reports/placed.txt

$(COMPACT_DIR)/reports/placed.txt: $(COMPACT_DIR)/placed.odb $(call hashed,flow/report.tcl) $(COMPACT_COMMON)
	@mkdir -p $(@D)
	@rm -f $@
	$(COMPACT_RUN) $(COMPACT_LOGS)/report.log $(COMPACT_LAYOUT) flow/report.tcl
	@cat $@

$(COMPACT_DIR)/cts.odb: $(COMPACT_DIR)/placed.odb $(call hashed,flow/compact/cts.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/cts.log $(COMPACT_LAYOUT) flow/compact/cts.tcl

$(COMPACT_DIR)/grouted.odb: $(COMPACT_DIR)/cts.odb $(call hashed,flow/global_route.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/global_route.log $(COMPACT_LAYOUT) flow/global_route.tcl

# Detailed routing starts only from global routes without overflow
$(COMPACT_DIR)/reports/congestion_routed.txt: $(COMPACT_DIR)/grouted.odb flow/congestion_map.py
	python3 flow/congestion_map.py --no-overflow $(COMPACT_LOGS)/global_route.log \
	    $(COMPACT_DIR)/reports/congestion_routed.rpt > $@.$$$$.new || (head -8 $@.$$$$.new; rm -f $@.$$$$.new; exit 1); \
	mv -f $@.$$$$.new $@
	@head -8 $@

$(COMPACT_DIR)/routed.odb: $(COMPACT_DIR)/reports/congestion_routed.txt $(call hashed,flow/detail_route.tcl) \
        $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/detail_route.log $(COMPACT_LAYOUT) flow/detail_route.tcl

# The final stage writes ulsc.*, the routed layout before its ECO
$(COMPACT_FINAL)/ulsc.odb $(COMPACT_FINAL)/ulsc.def $(COMPACT_FINAL)/ulsc.v: $(COMPACT_DIR)/routed.odb \
        $(call hashed,flow/final.tcl) $(COMPACT_COMMON)
	$(COMPACT_RUN) $(COMPACT_LOGS)/final.log $(COMPACT_LAYOUT) flow/final.tcl

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# Repair rounds that legalize every cell moved so many nets on this outline that the rerouting overflowed and the
# slack fell each round. The production ECO's rounds move only the cells that they add or resize, and close the
# last transition, hold and setup misses on the routed wires instead.
COMPACT_ECO     := $(COMPACT_DIR)/eco
COMPACT_ECO_RUN := env FLOW_DIR=$(COMPACT_ECO) FLOW_SDC=$(COMPACT_SDC) $(COMPACT_ENV) $(RUN)
COMPACT_ECO_LIB := $(call hashed,eco/eco_lib.tcl eco/settings.mk)

$(COMPACT_ECO)/base.odb: $(COMPACT_FINAL)/ulsc.odb
	@mkdir -p $(@D)
	cp $< $@

$(COMPACT_ECO)/reports/measured.txt: $(COMPACT_ECO)/base.odb $(call hashed,eco/measure.tcl) $(COMPACT_ECO_LIB) \
        $(COMPACT_COMMON)
	$(COMPACT_ECO_RUN) $(COMPACT_LOGS)/eco_measure.log $(COMPACT_LAYOUT) eco/measure.tcl

$(COMPACT_ECO)/routed.odb: $(COMPACT_ECO)/reports/measured.txt $(call hashed,eco/fix.tcl)
	$(COMPACT_ECO_RUN) $(COMPACT_LOGS)/eco_fix.log $(COMPACT_LAYOUT) eco/fix.tcl
	@grep "^fix:" $(COMPACT_LOGS)/eco_fix.log

$(COMPACT_ECO)/final/ulsc_compact.odb $(COMPACT_ECO)/final/ulsc_compact.def $(COMPACT_ECO)/final/ulsc_compact.v: \
        $(COMPACT_ECO)/routed.odb $(call hashed,eco/final.tcl flow/compact/final.tcl)
	$(COMPACT_ECO_RUN) $(COMPACT_LOGS)/eco_final.log $(COMPACT_LAYOUT) flow/compact/final.tcl

$(COMPACT_FINAL)/ulsc_compact.%: $(COMPACT_ECO)/final/ulsc_compact.%
	cp $< $@

$(COMPACT_FINAL)/ulsc_compact.gds: $(COMPACT_FINAL)/ulsc_compact.def $(call hashed,flow/gds.py)
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --layers $(LAYER_MAP) \
	    > $(COMPACT_LOGS)/gds.log 2>&1 || (tail -20 $(COMPACT_LOGS)/gds.log; exit 1)
	@tail -3 $(COMPACT_LOGS)/gds.log

compact: $(COMPACT_FINAL)/ulsc_compact.gds $(COMPACT_FINAL)/ulsc_compact.odb $(COMPACT_FINAL)/ulsc_compact.v \
         compact-picture

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

compact-picture: $(COMPACT_DIR)/img/placed.png $(COMPACT_DIR)/img/routed.png

$(COMPACT_DIR)/img/placed.png: $(COMPACT_DIR)/placed.def
$(COMPACT_DIR)/img/routed.png: $(COMPACT_FINAL)/ulsc_compact.def

$(COMPACT_DIR)/img/%.png: $(call hashed,flow/picture.py)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/picture.py $* --def $(filter %.def,$^) --out $@ --width $(PICTURE_WIDTH) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) > $(COMPACT_LOGS)/picture_$*.log 2>&1 || \
	    (tail -20 $(COMPACT_LOGS)/picture_$*.log; exit 1)
	@tail -1 $(COMPACT_LOGS)/picture_$*.log
	@test $$(stat -c %s $@) -lt $(PICTURE_BYTES) || (echo "$@ is over $(PICTURE_BYTES) bytes"; exit 1)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

COMPACT_FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --pdn flow/compact/pdn.tcl --lef $(CELL_LEF) \
                           $(MACRO_LEFS) --settings $(COMPACT_MERGED)
COMPACT_BAD_DIR         := $(COMPACT_DIR)/floorplan_bad

compact-early: $(COMPACT_DIR)/placed.def
	signoff run signoff/ulsc_compact.toml -j $(THREADS) --early $(COMPACT_DIR)/placed.def \
	    --out build/signoff/compact_early

compact-check-floorplan: $(COMPACT_DIR)/placed.def $(COMPACT_MERGED)
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_DIR)/placed.def

# A compact layout with its log bank turned to face the core's edge and without the west column's spare groups
# must be refused
compact-check-floorplan-bad: $(COMPACT_DIR)/placed.def $(COMPACT_MERGED)
	@mkdir -p $(COMPACT_BAD_DIR)
	python3 tests/cases/compact_bad/derive.py $(COMPACT_DIR)/placed.def $(COMPACT_BAD_DIR)/placed.def
	! $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_BAD_DIR)/placed.def > $(COMPACT_BAD_DIR)/check.txt
	grep -q "^FAIL orientation .*u_oam.u_log_bank.u_macro" $(COMPACT_BAD_DIR)/check.txt
	grep -q "^FAIL spare spread .*west column 0" $(COMPACT_BAD_DIR)/check.txt
	grep -q "^FAIL spare count " $(COMPACT_BAD_DIR)/check.txt
	@echo "compact-check-floorplan-bad: the turned log bank and the west column without spares were refused"

COMPACT_OUTLINE_CHECK := python3 scripts/check_outline.py --settings $(COMPACT_MERGED) --lef $(CELL_LEF) $(MACRO_LEFS)

compact-outline-check: $(COMPACT_DIR)/placed.def $(COMPACT_MERGED)
	$(COMPACT_OUTLINE_CHECK) --def $(COMPACT_DIR)/placed.def

# A die 3% taller with a stray port, and a starting utilization of 60%, must be refused
compact-outline-check-bad: $(COMPACT_DIR)/placed.def $(COMPACT_MERGED)
	@mkdir -p $(COMPACT_DIR)/outline_bad
	python3 scripts/outline_fault.py $(COMPACT_DIR)/placed.def $(COMPACT_DIR)/outline_bad/layout.def
	! $(COMPACT_OUTLINE_CHECK) --def $(COMPACT_DIR)/outline_bad/layout.def > $(COMPACT_DIR)/outline_bad/check.txt
	grep -q "^FAIL aspect die" $(COMPACT_DIR)/outline_bad/check.txt
	grep -q "^FAIL pins.*s_est_tvalid on north" $(COMPACT_DIR)/outline_bad/check.txt
	sed 's/^export START_UTILIZATION .*/export START_UTILIZATION := 60/' $(COMPACT_MERGED) \
	    > $(COMPACT_DIR)/outline_bad/settings.mk
	! python3 scripts/check_outline.py --settings $(COMPACT_DIR)/outline_bad/settings.mk --lef $(CELL_LEF) \
	    $(MACRO_LEFS) --def $(COMPACT_DIR)/placed.def > $(COMPACT_DIR)/outline_bad/start.txt
	grep -q "^FAIL start utilization" $(COMPACT_DIR)/outline_bad/start.txt
	@echo "compact-outline-check-bad: the tall die, the stray port and the 60% start were refused"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-run-compact:
	signoff run signoff/ulsc_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS)

equivalence-compact: $(COMPACT_FINAL)/ulsc_compact.v
	$(EQUIVALENCE_JOB) $(COMPACT_DIR)/equivalence $(COMPACT_FINAL)/ulsc_compact.v $(FLOW_DIR)/synth/stages $(RTL)

# ------------------------------------------------------------------------------
# Own checks on the routed compact layout
# ------------------------------------------------------------------------------

COMPACT_DEF       := $(COMPACT_FINAL)/ulsc_compact.def
COMPACT_NETLIST_V := $(COMPACT_FINAL)/ulsc_compact.v
COMPACT_SPEF      := build/signoff/ulsc_compact/parasitics/slow_1p08V_125C.spef
COMPACT_MAKE      := $(MAKE) --no-print-directory CHECK_DIR=$(COMPACT_DIR)/checks

.PHONY: compact-scan-check compact-hold-area-check compact-clock-tree-check compact-routed-floorplan-check \
        compact-routed-outline-check released-defs-check released-defs-check-bad

compact-scan-check:
	$(call need_file,$(COMPACT_NETLIST_V))
	$(COMPACT_MAKE) scan-check SCAN_NETLIST=$(COMPACT_NETLIST_V)

compact-hold-area-check:
	$(call need_file,$(COMPACT_DEF))
	$(COMPACT_MAKE) hold-area-check LAYOUT_DEF=$(COMPACT_DEF)

compact-clock-tree-check:
	$(call need_file,$(COMPACT_DEF))
	$(call need_file,$(COMPACT_SPEF))
	$(COMPACT_MAKE) clock-tree-check CLOCK_DEF=$(COMPACT_DEF) CLOCK_SPEF=$(COMPACT_SPEF) FLOW_SDC=$(COMPACT_SDC)

compact-routed-floorplan-check: $(COMPACT_MERGED)
	$(call need_file,$(COMPACT_DEF))
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_DEF)

compact-routed-outline-check: $(COMPACT_MERGED)
	$(call need_file,$(COMPACT_DEF))
	$(COMPACT_OUTLINE_CHECK) --def $(COMPACT_DEF)

# ------------------------------------------------------------------------------
# Routed layouts of the six released revisions as sign-off passed them
# ------------------------------------------------------------------------------

RELEASED_DEFS := python3 scripts/released_defs.py --expect signoff/layouts.sha256

released-defs-check:
	$(RELEASED_DEFS)

# A base, a compact, a speed-grade and a low-power DEF, each with its first cell moved, must be refused, and the
# others taken
released-defs-check-bad:
	$(call need_file,$(FINAL_DIR)/ulsc.def)
	$(call need_file,$(COMPACT_FINAL)/ulsc_compact.def)
	$(call need_file,build/speed/final/ulsc_150.def)
	$(call need_file,build/lp/final/ulsc_lp.def)
	@rm -rf build/released_bad
	@mkdir -p build/released_bad/build/flow/final build/released_bad/build/prod/final build/released_bad/build/metal/final \
	    build/released_bad/build/compact/final build/released_bad/build/speed/final build/released_bad/build/lp/final
	sed '0,/+ PLACED ( [0-9]* /s//+ PLACED ( 480 /' $(FINAL_DIR)/ulsc.def \
	    > build/released_bad/build/flow/final/ulsc.def
	sed '0,/+ PLACED ( [0-9]* /s//+ PLACED ( 480 /' $(COMPACT_FINAL)/ulsc_compact.def \
	    > build/released_bad/build/compact/final/ulsc_compact.def
	sed '0,/+ PLACED ( [0-9]* /s//+ PLACED ( 480 /' build/speed/final/ulsc_150.def \
	    > build/released_bad/build/speed/final/ulsc_150.def
	sed '0,/+ PLACED ( [0-9]* /s//+ PLACED ( 480 /' build/lp/final/ulsc_lp.def \
	    > build/released_bad/build/lp/final/ulsc_lp.def
	cp build/prod/final/ulsc_prod.def build/released_bad/build/prod/final/
	cp build/metal/final/ulsc_prod_m1.def build/released_bad/build/metal/final/
	! $(RELEASED_DEFS) --root build/released_bad > build/released_bad/check.txt
	grep -q "^FAIL ulsc " build/released_bad/check.txt
	grep -q "^PASS ulsc_prod " build/released_bad/check.txt
	grep -q "^PASS ulsc_prod_m1 " build/released_bad/check.txt
	grep -q "^FAIL ulsc_compact " build/released_bad/check.txt
	grep -q "^FAIL ulsc_150 " build/released_bad/check.txt
	grep -q "^FAIL ulsc_lp " build/released_bad/check.txt
	@echo "released-defs-check-bad: the moved cells were refused, the unchanged DEFs taken"

# A script of one's own on the compact's databases, with its settings: make compact-script SCRIPT=FILE
compact-script:
	@test -n "$(SCRIPT)" || (echo "compact-script: name the script in SCRIPT"; exit 1)
	env FLOW_DIR=$(COMPACT_DIR) FLOW_SDC=$(COMPACT_SDC) $(COMPACT_ENV) $(COMPACT_LAYOUT) $(SCRIPT)
