# ==============================================================================
# Makefile  Build targets of the ULSC block
# ==============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/settings.mk

# SPAN overrides the RTL's SEARCH_SPAN; give each span its own FLOW_DIR
SPAN     ?=
export FLOW_DIR    ?= build/flow
export SEARCH_SPAN := $(SPAN)
export FLOW_SDC := constraints/ulsc_func.sdc
export NETLIST  ?= $(FLOW_DIR)/synth/ulsc.v

RTL     := $(wildcard rtl/ulsc_pkg.sv) $(sort $(filter-out rtl/ulsc_pkg.sv,$(wildcard rtl/ulsc*.sv)))
SDC     := constraints/ulsc_func.sdc constraints/ulsc_shift.sdc
LOGS    := $(FLOW_DIR)/logs
HASHES  := $(FLOW_DIR)/hash
RUN     := bash scripts/build_lock.sh python3 flow/run_stage.py

# Content stamps: a stage reruns only when the text of an input changes
hashed = $(patsubst %,$(HASHES)/%.sha256,$(1))

$(HASHES)/%.sha256: FORCE
	@$(call replace_changed,sha256sum $*)

FORCE:

# $(call replace_changed,COMMAND): the target rewritten from COMMAND's output only when that changes. Two makes in
# one build folder can write the same stamp at once, so each writes a file of its own and renames it into place.
replace_changed = mkdir -p $(@D) && new=$$(mktemp $@.XXXXXX) || exit 1; \
                  { $(1); } > $$new || { rm -f $$new; exit 1; }; \
                  if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

# A recipe that rebuilds a shared folder runs under scripts/build_lock.sh, which reads its target from here
export BUILD_TARGET        = $@
export BUILD_PREREQUISITES = $(filter-out FORCE,$^)

# The span in use, rewritten only when it changes
$(FLOW_DIR)/span.txt: FORCE
	@$(call replace_changed,echo "$(SPAN)")

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place congestion cts route final layout picture picture-placed picture-routed \
        span-sweep equivalence equivalence-routed equivalence-table equivalence-table-bad early check-floorplan check-floorplan-bad check-spares-bad \
        check-spare-reach check-spare-reach-bad \
        check-free-sites check-free-sites-bad check-pdn-bad FORCE cases cases-check model-tests signoff-function \
        ci xcheck bench-span32 signoff signoff-run signoff-run-prod signoff-run-metal pin-orders pin-orders-check \
        pin-orders-check-bad port-spef port-timing port-budgets

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_DIR)/synth/ulsc.v

$(FLOW_DIR)/synth/ulsc.v: $(call hashed,$(RTL) $(SDC) $(SYNTH_SCRIPT) flow/settings.mk $(FLOW_SETTINGS)) $(FLOW_DIR)/span.txt
	@mkdir -p $(@D) $(LOGS)
	. scripts/build_lock.sh && \
	$(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(RTL) > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(LOGS)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# A revision that runs these stages with settings of its own names its settings file in FLOW_SETTINGS
FLOW_SETTINGS ?=
FLOW_COMMON := $(call hashed,flow/lib.tcl flow/run_stage.py flow/settings.mk $(SDC) $(FLOW_SETTINGS))

floorplan: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/floorplan.odb: $(NETLIST) $(call hashed,flow/floorplan.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/floorplan.log $(LAYOUT) flow/floorplan.tcl

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/floorplan.odb $(call hashed,flow/scan_swap.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/scan_swap.log $(LAYOUT) flow/scan_swap.tcl

# A revision on the base's pins gives its own pin script and the inputs it reads
PINS_SCRIPT ?= flow/pins.tcl
PINS_INPUTS ?=

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/scan_swap.odb $(call hashed,$(PINS_SCRIPT) $(PINS_INPUTS)) $(FLOW_COMMON)
	$(RUN) $(LOGS)/pins.log $(LAYOUT) $(PINS_SCRIPT)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pins.odb $(call hashed,flow/pdn.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/pdn.log $(LAYOUT) flow/pdn.tcl

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/pdn.odb $(call hashed,flow/place.tcl) $(FLOW_COMMON)
	PLACE_STEP=global $(RUN) $(LOGS)/global.log $(LAYOUT) flow/place.tcl

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/global.odb $(call hashed,flow/spares.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/spares.log $(LAYOUT) flow/spares.tcl

$(FLOW_DIR)/stitched.odb: $(FLOW_DIR)/spares.odb $(call hashed,flow/scan_stitch.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/scan_stitch.log $(LAYOUT) flow/scan_stitch.tcl

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/stitched.odb $(call hashed,flow/place.tcl) $(FLOW_COMMON)
	PLACE_STEP=detail $(RUN) $(LOGS)/placed.log $(LAYOUT) flow/place.tcl

place: $(FLOW_DIR)/reports/placed.txt

$(FLOW_DIR)/placed.v $(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/reports/placed.txt: $(FLOW_DIR)/placed.odb $(call hashed,flow/report.tcl) $(FLOW_COMMON)
	@mkdir -p $(@D)
	@rm -f $@
	$(RUN) $(LOGS)/report.log $(LAYOUT) flow/report.tcl
	@cat $@

# ------------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ------------------------------------------------------------------------------

FINAL_DIR := $(FLOW_DIR)/final

congestion: $(FLOW_DIR)/reports/congestion.txt

$(FLOW_DIR)/reports/congestion.txt: $(FLOW_DIR)/placed.odb $(call hashed,flow/congestion.tcl flow/congestion_map.py) $(FLOW_COMMON)
	$(RUN) $(LOGS)/congestion.log $(LAYOUT) flow/congestion.tcl
	python3 flow/congestion_map.py $(LOGS)/congestion.log $(FLOW_DIR)/reports/congestion_placed.rpt > $@
	@head -8 $@

cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.odb $(call hashed,flow/cts.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/cts.log $(LAYOUT) flow/cts.tcl

$(FLOW_DIR)/grouted.odb: $(FLOW_DIR)/cts.odb $(call hashed,flow/global_route.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/global_route.log $(LAYOUT) flow/global_route.tcl

# Detailed routing starts only from global routes without overflow
$(FLOW_DIR)/reports/congestion_routed.txt: $(FLOW_DIR)/grouted.odb flow/congestion_map.py
	python3 flow/congestion_map.py --no-overflow $(LOGS)/global_route.log $(FLOW_DIR)/reports/congestion_routed.rpt \
	    > $@.$$$$.new || (head -8 $@.$$$$.new; rm -f $@.$$$$.new; exit 1); \
	mv -f $@.$$$$.new $@
	@head -8 $@

route: $(FLOW_DIR)/routed.odb

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/reports/congestion_routed.txt $(call hashed,flow/detail_route.tcl) $(FLOW_COMMON)
	$(RUN) $(LOGS)/detail_route.log $(LAYOUT) flow/detail_route.tcl

$(FINAL_DIR)/ulsc.odb $(FINAL_DIR)/ulsc.def $(FINAL_DIR)/ulsc.v: $(FLOW_DIR)/routed.odb $(call hashed,flow/final.tcl) \
        $(FLOW_COMMON)
	$(RUN) $(LOGS)/final.log $(LAYOUT) flow/final.tcl

$(FINAL_DIR)/ulsc.gds: $(FINAL_DIR)/ulsc.def $(call hashed,flow/gds.py)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/ulsc.def --out $@ --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --layers $(LAYER_MAP) \
	    > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -3 $(LOGS)/gds.log

final: $(FINAL_DIR)/ulsc.gds

layout: final picture

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

picture: picture-placed picture-routed

picture-placed: $(FLOW_DIR)/img/placed.png

picture-routed: $(FLOW_DIR)/img/routed.png

PICTURE_WIDTH := 1000
PICTURE_BYTES := 500000

$(FLOW_DIR)/img/placed.png: $(FLOW_DIR)/placed.def
$(FLOW_DIR)/img/routed.png: $(FINAL_DIR)/ulsc.def

$(FLOW_DIR)/img/%.png: $(call hashed,flow/picture.py)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/picture.py $* --def $(filter %.def,$^) --out $@ --width $(PICTURE_WIDTH) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) > $(LOGS)/picture_$*.log 2>&1 || \
	    (tail -20 $(LOGS)/picture_$*.log; exit 1)
	@tail -1 $(LOGS)/picture_$*.log
	@test $$(stat -c %s $@) -lt $(PICTURE_BYTES) || (echo "$@ is over $(PICTURE_BYTES) bytes"; exit 1)

# ------------------------------------------------------------------------------
# Search span
# ------------------------------------------------------------------------------

SPANS           := 24 28 32
SPAN_TARGET     := 32000
SPAN_THREADS    := 4

# Two spans at a time, each in its own folder
span-sweep:
	$(MAKE) -j 2 $(addprefix span-,$(SPANS))
	python3 flow/span_table.py $(SPAN_TARGET) $(SPANS) > $(FLOW_DIR)/span_sweep.txt
	@cat $(FLOW_DIR)/span_sweep.txt

span-%:
	@mkdir -p build/flow-span$*
	$(MAKE) place SPAN=$* FLOW_DIR=build/flow-span$* NETLIST=build/flow-span$*/synth/ulsc.v THREADS=$(SPAN_THREADS) \
	    > build/flow-span$*/place.log 2>&1 || \
	    (tail -20 build/flow-span$*/place.log; exit 1)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

equivalence: $(FLOW_DIR)/placed.v
	$(EQUIVALENCE_JOB) $(FLOW_DIR)/equivalence $(FLOW_DIR)/placed.v $(FLOW_DIR)/synth/stages $(RTL)

equivalence-routed: $(FINAL_DIR)/ulsc.v
	$(EQUIVALENCE_JOB) $(FLOW_DIR)/equivalence_routed $(FINAL_DIR)/ulsc.v $(FLOW_DIR)/synth/stages $(RTL)

# Compare points proven for each revision's routed netlist, from this build's equivalence folders, as the release
# record's table
EQUIVALENCE_TABLE   := python3 scripts/equivalence_table.py --summary "$(EQUIVALENCE_JOB) --summary"
EQUIVALENCE_FOLDERS  = ulsc=$(FLOW_DIR)/equivalence_routed ulsc_prod=$(PROD_DIR)/equivalence \
                       ulsc_prod_m1=$(METAL_DIR)/equivalence ulsc_compact=$(COMPACT_DIR)/equivalence \
                       ulsc_150=$(SPEED_DIR)/equivalence ulsc_lp=$(LP_DIR)/equivalence ulsc_480=$(U480_PROOF)
EQUIVALENCE_BAD     := build/release/equivalence_bad

equivalence-table:
	$(EQUIVALENCE_TABLE) --out build/release/equivalence.rst $(EQUIVALENCE_FOLDERS)

# A table with the derivative's report left one point undecided and one folder missing must fail and list both
equivalence-table-bad:
	$(call need_file,$(U480_PROOF)/report.json)
	@mkdir -p $(EQUIVALENCE_BAD)/undecided
	python3 tests/cases/equivalence_summary_bad/derive.py $(U480_PROOF)/report.json $(EQUIVALENCE_BAD)/undecided/report.json
	! $(EQUIVALENCE_TABLE) ulsc_lp=$(LP_DIR)/equivalence ulsc_480=$(EQUIVALENCE_BAD)/undecided \
	    ulsc_150=$(EQUIVALENCE_BAD)/missing > $(EQUIVALENCE_BAD)/table.rst
	grep -q "^\* ulsc_480: summary status 6$$" $(EQUIVALENCE_BAD)/table.rst
	grep -q "^\* ulsc_150: .*missing$$" $(EQUIVALENCE_BAD)/table.rst
	test $$(grep -c "^\* " $(EQUIVALENCE_BAD)/table.rst) -eq 2
	@echo "equivalence-table-bad: the undecided point and the missing folder were listed"

early: $(FLOW_DIR)/placed.def
	signoff run signoff/ulsc.toml -j $(THREADS) --early $(FLOW_DIR)/placed.def --out build/signoff/early

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --pdn flow/pdn.tcl --lef $(CELL_LEF) $(MACRO_LEFS) \
                   --settings
BAD_CASE        := tests/cases/floorplan_bad

check-floorplan: $(FLOW_DIR)/placed.def
	$(FLOORPLAN_CHECK) flow/settings.mk --def $(FLOW_DIR)/placed.def

# Free sites for the production revision, on the routed layout with its fill taken as free
check-free-sites: $(FINAL_DIR)/ulsc.def
	$(FLOORPLAN_CHECK) flow/settings.mk --def $(FINAL_DIR)/ulsc.def

# A least free share of 95% must be refused
check-free-sites-bad: $(FINAL_DIR)/ulsc.def
	@mkdir -p $(FLOW_DIR)/free_sites_bad
	sed 's/^export ECO_FREE_MIN .*/export ECO_FREE_MIN := 95/' flow/settings.mk > $(FLOW_DIR)/free_sites_bad/settings.mk
	! $(FLOORPLAN_CHECK) $(FLOW_DIR)/free_sites_bad/settings.mk --def $(FINAL_DIR)/ulsc.def \
	    > $(FLOW_DIR)/free_sites_bad/check.txt
	grep -q "^FAIL free S1 " $(FLOW_DIR)/free_sites_bad/check.txt
	@echo "check-free-sites-bad: the 95% limit was refused"

# A layout with one bank turned must be refused
check-floorplan-bad: $(FLOW_DIR)/placed.def
	@mkdir -p $(FLOW_DIR)/floorplan_bad
	python3 $(BAD_CASE)/derive.py $(FLOW_DIR)/placed.def $(FLOW_DIR)/floorplan_bad/placed.def
	! $(FLOORPLAN_CHECK) flow/settings.mk --def $(FLOW_DIR)/floorplan_bad/placed.def > $(FLOW_DIR)/floorplan_bad/check.txt
	grep -q "^FAIL orientation" $(FLOW_DIR)/floorplan_bad/check.txt
	@echo "check-floorplan-bad: the turned bank was refused"

# A layout without the spare groups of channel S2, and one with a spare NAND2 joined to scan_en, must be refused
check-spares-bad: $(FLOW_DIR)/placed.def
	@mkdir -p $(FLOW_DIR)/spares_bad
	python3 tests/cases/spares_bad/derive.py removed $(FLOW_DIR)/placed.def $(FLOW_DIR)/spares_bad/removed.def
	! $(FLOORPLAN_CHECK) flow/settings.mk --def $(FLOW_DIR)/spares_bad/removed.def > $(FLOW_DIR)/spares_bad/removed.txt
	grep -q "^FAIL spare count " $(FLOW_DIR)/spares_bad/removed.txt
	grep -q "^FAIL spare reach " $(FLOW_DIR)/spares_bad/removed.txt
	grep -q "^FAIL spare spread .*S2 0" $(FLOW_DIR)/spares_bad/removed.txt
	python3 tests/cases/spares_bad/derive.py rewired $(FLOW_DIR)/placed.def $(FLOW_DIR)/spares_bad/rewired.def
	! $(FLOORPLAN_CHECK) flow/settings.mk --def $(FLOW_DIR)/spares_bad/rewired.def > $(FLOW_DIR)/spares_bad/rewired.txt
	grep -q "^FAIL spare pins .*spare_s1_0_nand0 inputs" $(FLOW_DIR)/spares_bad/rewired.txt
	grep -q "^FAIL spare pins .*spare_s1_0_nand0 output joined" $(FLOW_DIR)/spares_bad/rewired.txt
	@echo "check-spares-bad: the layout without the spares of S2 and the rewired spare NAND2 were refused"

# Unbuffered reach of every spare output at the slow corner; the complex gates drive longer wires through the spare
# buffer, and a bound of 250 um must be refused
SPARE_REACH := python3 scripts/spare_reach.py --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
               --buffered sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1

check-spare-reach:
	$(SPARE_REACH) --distance $(SPARE_DISTANCE)

check-spare-reach-bad:
	@mkdir -p $(FLOW_DIR)/spares_bad
	! $(SPARE_REACH) --distance 250 > $(FLOW_DIR)/spares_bad/reach.txt
	grep -q "^spare_reach: FAIL, sg13g2_nor2_1 reach less than 250 um" $(FLOW_DIR)/spares_bad/reach.txt
	@echo "check-spare-reach-bad: the 250 um bound was refused"

# A grid whose Metal5 stripes reach no TopMetal1 stripe must be refused
check-pdn-bad: $(FLOW_DIR)/pins.odb
	@mkdir -p $(FLOW_DIR)/pdn_bad
	grep -v "layers {Metal5 TopMetal1}" flow/pdn.tcl | grep -v "^write_stage" > $(FLOW_DIR)/pdn_bad/pdn.tcl
	! $(RUN) $(FLOW_DIR)/pdn_bad/pdn.log $(LAYOUT) $(FLOW_DIR)/pdn_bad/pdn.tcl > $(FLOW_DIR)/pdn_bad/check.txt
	grep -q "a supply is unconnected" $(FLOW_DIR)/pdn_bad/check.txt
	@echo "check-pdn-bad: the unjoined grid was refused"

# ------------------------------------------------------------------------------
# Model, cases and function
# ------------------------------------------------------------------------------

CASES       := workload malformed stall oam_inflight first_path reset_a reset_b random
CASES_FRESH := build/model/cases

# Bench cases, generated from the model and committed
cases:
	python3 model/gen_cases.py

# The committed cases must equal a fresh generation
cases-check:
	@rm -rf $(CASES_FRESH)
	python3 model/gen_cases.py --out $(CASES_FRESH)
	@for name in $(CASES); do diff -rq tests/cases/$$name $(CASES_FRESH)/$$name || exit 1; done
	@echo "cases-check: tests/cases equals a fresh generation"

xcheck:
	bash tools/xcheck.sh rtl build/xcheck

# The bench, first-path edge cases included, also at the planned span of 32
bench-span32:
	bash scripts/bench_span.sh 32

model-tests:
	python3 -m pytest -q model/test_model.py

signoff-function:
	signoff run signoff/ulsc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The three revisions to GDS, the sign-off command on each, and the own checks with their bad inputs
signoff:
	bash scripts/signoff.sh

signoff-run:
	signoff run signoff/ulsc.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-prod:
	signoff run signoff/ulsc_prod.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-metal:
	signoff run signoff/ulsc_prod_m1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Neighbours' pin orders and port budgets
# ------------------------------------------------------------------------------

PORTS_DIR  := build/ports
PIN_DEF    ?= $(FINAL_DIR)/ulsc.def
PIN_SOURCE ?= build/flow/final/ulsc.def, layout of run r42
PIN_ORDER  := python3 scripts/pin_order.py --source "$(PIN_SOURCE)"

# The base's tables serve the production and metal revisions too, and the compact has tables of its own
COMPACT_PIN_DEF    ?= build/compact/final/ulsc_compact.def
COMPACT_PIN_SOURCE ?= build/compact/final/ulsc_compact.def, layout of run r45
COMPACT_PIN_ORDER  := python3 scripts/pin_order.py --revision compact --source "$(COMPACT_PIN_SOURCE)"

# The 480-user derivative's wider s_est_tuser and m_cmd_tdata move pins from the base's places, so it has tables of
# its own from its routed layout, which is read as built
U480_PIN_DEF    ?= build/ulsc_480/final/ulsc_480.def
U480_PIN_SOURCE ?= build/ulsc_480/final/ulsc_480.def, layout of run r48
U480_PIN_ORDER  := python3 scripts/pin_order.py --revision 480 --source "$(U480_PIN_SOURCE)"

pin-orders:
	$(PIN_ORDER) --def $(PIN_DEF) --out doc
	$(COMPACT_PIN_ORDER) --def $(COMPACT_PIN_DEF) --out doc
	$(U480_PIN_ORDER) --def $(U480_PIN_DEF) --out doc

# The committed tables must equal a fresh generation
pin-orders-check:
	$(PIN_ORDER) --def $(PIN_DEF) --out $(PORTS_DIR)/pin_orders --check doc
	$(COMPACT_PIN_ORDER) --def $(COMPACT_PIN_DEF) --out $(PORTS_DIR)/pin_orders --check doc
	$(U480_PIN_ORDER) --def $(U480_PIN_DEF) --out $(PORTS_DIR)/pin_orders --check doc

# A layout with m_cmd_tready moved 30 um north must be refused in each of the three outlines, and so must a missing
# compact layout
pin-orders-check-bad:
	@mkdir -p $(PORTS_DIR)/pin_orders_bad
	python3 tests/cases/pin_order_bad/derive.py $(PIN_DEF) $(PORTS_DIR)/pin_orders_bad/ulsc.def
	! $(PIN_ORDER) --def $(PORTS_DIR)/pin_orders_bad/ulsc.def --out $(PORTS_DIR)/pin_orders_bad --check doc \
	    > $(PORTS_DIR)/pin_orders_bad/check.txt
	grep -q "^FAIL pin_order_east.rst: line" $(PORTS_DIR)/pin_orders_bad/check.txt
	grep -q "^PASS pin_order_west.rst" $(PORTS_DIR)/pin_orders_bad/check.txt
	@echo "pin-orders-check-bad: the moved command pin was refused"
	python3 tests/cases/pin_order_bad/derive.py $(COMPACT_PIN_DEF) $(PORTS_DIR)/pin_orders_bad/ulsc_compact.def
	! $(COMPACT_PIN_ORDER) --def $(PORTS_DIR)/pin_orders_bad/ulsc_compact.def --out $(PORTS_DIR)/pin_orders_bad \
	    --check doc > $(PORTS_DIR)/pin_orders_bad/check_compact.txt
	grep -q "^FAIL pin_order_compact_east.rst: line" $(PORTS_DIR)/pin_orders_bad/check_compact.txt
	grep -q "^PASS pin_order_compact_west.rst" $(PORTS_DIR)/pin_orders_bad/check_compact.txt
	@echo "pin-orders-check-bad: the moved command pin of the compact was refused"
	python3 tests/cases/pin_order_bad/derive.py $(U480_PIN_DEF) $(PORTS_DIR)/pin_orders_bad/ulsc_480.def
	! $(U480_PIN_ORDER) --def $(PORTS_DIR)/pin_orders_bad/ulsc_480.def --out $(PORTS_DIR)/pin_orders_bad \
	    --check doc > $(PORTS_DIR)/pin_orders_bad/check_480.txt
	grep -q "^FAIL pin_order_480_east.rst: line" $(PORTS_DIR)/pin_orders_bad/check_480.txt
	grep -q "^PASS pin_order_480_west.rst" $(PORTS_DIR)/pin_orders_bad/check_480.txt
	@echo "pin-orders-check-bad: the moved command pin of the 480-user derivative was refused"
	! $(MAKE) --no-print-directory pin-orders-check COMPACT_PIN_DEF=$(PORTS_DIR)/pin_orders_bad/absent.def \
	    > $(PORTS_DIR)/pin_orders_bad/check_absent.txt 2>&1
	grep -q "absent.def is missing" $(PORTS_DIR)/pin_orders_bad/check_absent.txt
	@echo "pin-orders-check-bad: a missing compact layout failed the check"

# Each revision is timed on copies of sign-off's SPEF, since the next sign-off run empties its folder
PORT_REVISION ?= base
TIMING_DIR    := $(PORTS_DIR)/$(PORT_REVISION)
ifeq ($(PORT_REVISION),prod)
PORT_DEF      ?= build/prod/final/ulsc_prod.def
PORT_SDC      ?= constraints/ulsc_prod_func.sdc
else ifeq ($(PORT_REVISION),speed)
SPEF_FROM     ?= build/signoff/ulsc_150/parasitics
PORT_DEF      ?= build/speed/final/ulsc_150.def
PORT_SDC      ?= constraints/ulsc_150_func.sdc
else ifeq ($(PORT_REVISION),lp)
SPEF_FROM     ?= build/signoff/ulsc_lp/parasitics
PORT_DEF      ?= build/lp/final/ulsc_lp.def
PORT_SDC      ?= constraints/ulsc_lp_func.sdc
else ifeq ($(PORT_REVISION),compact)
SPEF_FROM     ?= build/signoff/ulsc_compact/parasitics
PORT_DEF      ?= build/compact/final/ulsc_compact.def
PORT_SDC      ?= constraints/ulsc_prod_func.sdc
else ifeq ($(PORT_REVISION),480)
SPEF_FROM     ?= build/signoff/ulsc_480/parasitics
PORT_DEF      ?= build/ulsc_480/final/ulsc_480.def
PORT_SDC      ?= constraints/ulsc_480_func.sdc
PORT_RUNS     ?= layout r48, sign-off r48
PORT_KIT       = MACRO_LEFS='$(U480_VALUE_MACRO_LEFS)'
PORT_SLOW_LIBS = $(U480_VALUE_SLOW_LIBS)
PORT_FAST_LIBS = $(U480_VALUE_FAST_LIBS)
else
PORT_DEF      ?= $(FINAL_DIR)/ulsc.def
PORT_SDC      ?= constraints/ulsc_func.sdc
PORT_RUNS     ?= layout r42, sign-off r42
endif
SPEF_FROM     ?= build/signoff/ulsc/parasitics
PORT_SLOW_LIBS ?= $(SLOW_LIBS)
PORT_FAST_LIBS ?= $(FAST_LIBS)

port-spef:
	@mkdir -p $(TIMING_DIR)
	cp $(SPEF_FROM)/$(SLOW_CORNER).spef $(SPEF_FROM)/$(FAST_CORNER).spef $(TIMING_DIR)/

port-timing:
	@test -n "$(PORT_RUNS)" || (echo "port-timing: name the runs of revision $(PORT_REVISION) in PORT_RUNS"; exit 1)
	@mkdir -p $(TIMING_DIR)
	echo "$(PORT_RUNS)" > $(TIMING_DIR)/runs.txt
	TIMING_DEF=$(PORT_DEF) TIMING_SDC=$(PORT_SDC) TIMING_OUT=$(TIMING_DIR) TIMING_CORNER=$(SLOW_CORNER) \
	    TIMING_LIBS="$(PORT_SLOW_LIBS)" TIMING_SPEF=$(TIMING_DIR)/$(SLOW_CORNER).spef $(PORT_KIT) \
	    $(LAYOUT) flow/port_timing.tcl > $(TIMING_DIR)/slow.log 2>&1 || (tail -20 $(TIMING_DIR)/slow.log; exit 1)
	TIMING_DEF=$(PORT_DEF) TIMING_SDC=$(PORT_SDC) TIMING_OUT=$(TIMING_DIR) TIMING_CORNER=$(FAST_CORNER) \
	    TIMING_LIBS="$(PORT_FAST_LIBS)" TIMING_SPEF=$(TIMING_DIR)/$(FAST_CORNER).spef $(PORT_KIT) \
	    $(LAYOUT) flow/port_timing.tcl > $(TIMING_DIR)/fast.log 2>&1 || (tail -20 $(TIMING_DIR)/fast.log; exit 1)
	@grep -h "^\(setup\|hold\) design" $(TIMING_DIR)/port_timing_*.txt

# Budget tables from the base reports, and from the production reports once port-timing has made them. The
# compact revision, the speed grade, the low-power revision and the 480-user derivative write tables of their own from
# their own reports.
port-budgets: port-timing
ifeq ($(PORT_REVISION),compact)
	python3 scripts/port_budget.py --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --compact $(TIMING_DIR) --out doc
else ifeq ($(PORT_REVISION),speed)
	python3 scripts/port_budget.py --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --speed $(TIMING_DIR) --out doc
else ifeq ($(PORT_REVISION),lp)
	python3 scripts/port_budget.py --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --lp $(TIMING_DIR) --out doc
else ifeq ($(PORT_REVISION),480)
	python3 scripts/port_budget.py --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --u480 $(TIMING_DIR) --out doc
else
	python3 scripts/port_budget.py --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --base $(PORTS_DIR)/base \
	    $$(test -f $(PORTS_DIR)/prod/runs.txt && echo --production $(PORTS_DIR)/prod) --out doc
endif

# The derivative's committed tables must equal a fresh generation from its routed layout and sign-off's SPEF
U480_BUDGET     := python3 scripts/port_budget.py --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --u480 $(PORTS_DIR)/480
U480_BUDGET_BAD := $(PORTS_DIR)/480_bad

.PHONY: ulsc_480-port-timing ulsc_480-port-budgets-check ulsc_480-port-budgets-check-bad

ulsc_480-port-timing:
	$(MAKE) --no-print-directory port-spef port-timing PORT_REVISION=480

ulsc_480-port-budgets-check: ulsc_480-port-timing
	$(U480_BUDGET) --out $(PORTS_DIR)/480/tables --check doc

# Tables whose command outputs keep 10 ps more setup slack than the layout must be refused
ulsc_480-port-budgets-check-bad: ulsc_480-port-timing
	python3 tests/cases/ulsc_480_port_budget_bad/derive.py doc $(U480_BUDGET_BAD)
	! $(U480_BUDGET) --out $(PORTS_DIR)/480/tables --check $(U480_BUDGET_BAD) > $(U480_BUDGET_BAD)/check.txt
	grep -q "^FAIL port_budget_480_east.rst: line" $(U480_BUDGET_BAD)/check.txt
	grep -q "^PASS port_budget_480_west.rst" $(U480_BUDGET_BAD)/check.txt
	grep -q "^PASS port_budget_480_south.rst" $(U480_BUDGET_BAD)/check.txt
	@echo "ulsc_480-port-budgets-check-bad: the stale command slack was refused"

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

include scripts/checks.mk
include eco/eco.mk
include eco/metal.mk
include scripts/eco_checks.mk
include flow/views.mk
include scripts/power.mk
include scripts/idle.mk
include flow/compact/compact.mk
include scripts/patch.mk
include scripts/race.mk
include scripts/stall.mk
include flow/speed/speed.mk
include eco/lp.mk
include scripts/lp_bind.mk
include flow/lp/lp.mk
include scripts/lp_checks.mk
include eco/ulsc_480.mk
include scripts/ulsc_480_bind.mk
include flow/ulsc_480/ulsc_480.mk
include scripts/ulsc_480_checks.mk
include scripts/capture_mask.mk
include scripts/compare.mk
