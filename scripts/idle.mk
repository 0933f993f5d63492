# ==============================================================================
# idle.mk  Idle power check and stage power of the layouts
# ==============================================================================

IDLE_DIR      := build/idle
IDLE_BAD_DIR  := $(IDLE_DIR)/bad
IDLE          = python3 tools/idle_power.py gates --libs $(TYPICAL_LIBS) --threads $(THREADS)

.PHONY: idle-power-prod idle-power-lp idle-power-bad idle-bench-rtl stage-power stage-power-bad

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

ulsc_prod_IDLE_NETLIST ?= build/prod/final/ulsc_prod.v
ulsc_prod_IDLE_DEF     ?= build/prod/final/ulsc_prod.def
ulsc_prod_IDLE_SDC     ?= constraints/ulsc_prod_func.sdc
ulsc_prod_IDLE_SPEF    ?= build/signoff/ulsc_prod/parasitics/$(TYPICAL_CORNER).spef
ulsc_prod_IDLE_DESIGN  ?= design.json

ulsc_lp_IDLE_NETLIST   ?= build/lp/final/ulsc_lp.v
ulsc_lp_IDLE_DEF       ?= build/lp/final/ulsc_lp.def
ulsc_lp_IDLE_SDC       ?= constraints/ulsc_lp_func.sdc
ulsc_lp_IDLE_SPEF      ?= build/signoff/ulsc_lp/parasitics/$(TYPICAL_CORNER).spef
ulsc_lp_IDLE_DESIGN    ?= build/lp/src/design.json
ulsc_lp_IDLE_MAX_MW    ?= 3.0

idle_inputs = --netlist $($(1)_IDLE_NETLIST) --def $($(1)_IDLE_DEF) --sdc $($(1)_IDLE_SDC) \
              --spef $($(1)_IDLE_SPEF) --design $($(1)_IDLE_DESIGN) --key $(1)_idle_power

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

idle-power-prod:
	$(IDLE) $(call idle_inputs,ulsc_prod) --out $(IDLE_DIR)/ulsc_prod

# The low-power revision against the specification's idle limit
idle-power-lp:
	$(IDLE) $(call idle_inputs,ulsc_lp) --out $(IDLE_DIR)/ulsc_lp --max-mw $(ulsc_lp_IDLE_MAX_MW)

idle-bench-rtl:
	python3 tools/idle_power.py rtl --out $(IDLE_DIR)/rtl --design $(ulsc_prod_IDLE_DESIGN) --threads $(THREADS)

# A netlist whose instance names match neither the dump nor the SPEF, a SPEF cut inside a net, one cut after 20,000
# nets and a missing SPEF must each be refused for its own reason; all but the last read the dump of idle-power-prod
idle-power-bad: idle-power-prod
	@mkdir -p $(IDLE_BAD_DIR)
	sed -E 's/^( (sg13g2_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+) )(\\?)/\1\3renamed_/' $(ulsc_prod_IDLE_NETLIST) \
	    > $(IDLE_BAD_DIR)/renamed.v
	! $(IDLE) --netlist $(IDLE_BAD_DIR)/renamed.v --def $(ulsc_prod_IDLE_DEF) --sdc $(ulsc_prod_IDLE_SDC) \
	    --spef $(ulsc_prod_IDLE_SPEF) --key renamed --reuse $(IDLE_DIR)/ulsc_prod --out $(IDLE_BAD_DIR)/renamed \
	    > $(IDLE_BAD_DIR)/renamed.txt
	grep -q "^renamed: FAIL" $(IDLE_BAD_DIR)/renamed.txt
	grep -q "^  [0-9.]*% of pins get their activity from the simulation, under 95%" $(IDLE_BAD_DIR)/renamed.txt
	head -c 20000000 $(ulsc_prod_IDLE_SPEF) > $(IDLE_BAD_DIR)/cut.spef
	! $(IDLE) $(call idle_inputs,ulsc_prod) --spef $(IDLE_BAD_DIR)/cut.spef --key cut --reuse $(IDLE_DIR)/ulsc_prod \
	    --out $(IDLE_BAD_DIR)/cut > $(IDLE_BAD_DIR)/cut.txt
	grep -q "^cut: FAIL the timer reported an error .*cut.spef line [0-9]*, syntax error" $(IDLE_BAD_DIR)/cut.txt
	awk '/^\*D_NET/ { nets++ } nets <= 20000' $(ulsc_prod_IDLE_SPEF) > $(IDLE_BAD_DIR)/short.spef
	! $(IDLE) $(call idle_inputs,ulsc_prod) --spef $(IDLE_BAD_DIR)/short.spef --key short --reuse $(IDLE_DIR)/ulsc_prod \
	    --out $(IDLE_BAD_DIR)/short > $(IDLE_BAD_DIR)/short.txt
	grep -q "^short: FAIL [0-9]* connected drivers have no parasitics in the SPEF" $(IDLE_BAD_DIR)/short.txt
	! $(IDLE) $(call idle_inputs,ulsc_prod) --spef $(IDLE_BAD_DIR)/absent.spef --key absent \
	    --out $(IDLE_BAD_DIR)/absent > $(IDLE_BAD_DIR)/absent.txt
	grep -q "^absent: FAIL no SPEF" $(IDLE_BAD_DIR)/absent.txt
	@echo "idle-power-bad: the renamed netlist, both short SPEFs and the missing SPEF were refused"

# ------------------------------------------------------------------------------
# Stage power
# ------------------------------------------------------------------------------

STAGE_DB         ?= build/flow/cts.odb
STAGE_SDC        ?= constraints/ulsc_func.sdc
STAGE_NAME       ?= $(basename $(notdir $(STAGE_DB)))
STAGE_DIR        := build/stagepower
# A database from before the clock tree is read with ideal clocks
STAGE_TREE       ?= $(if $(findstring placed,$(STAGE_NAME)),0,1)
STAGE_COMPARE_MW ?=

STAGE = python3 tools/stage_power.py --db $(STAGE_DB) --sdc $(STAGE_SDC) --libs $(TYPICAL_LIBS) \
            --layout "$(LAYOUT)" --rc-script $(RC_SCRIPT) --via-resistance "$(VIA_RESISTANCE)" \
            --fill-cells "$(FILL_CELLS)" --tree $(STAGE_TREE) --threads $(THREADS)

stage-power:
	$(STAGE) --out $(STAGE_DIR)/$(STAGE_NAME) $(if $(STAGE_COMPARE_MW),--compare-mw $(STAGE_COMPARE_MW))

# The dump of stage-power read one level above the DUT, where its names miss the design's pins, and under a scope
# that it lacks must each be refused for its own reason
stage-power-bad:
	! $(STAGE) --reuse $(STAGE_DIR)/$(STAGE_NAME) --scope ulsc_tb --key bench_scope --out $(STAGE_DIR)/bad_bench \
	    > $(STAGE_DIR)/bad_bench.txt
	grep -q "^bench_scope: FAIL [0-9.]*% of pins get their activity from the simulation, under 95%" \
	    $(STAGE_DIR)/bad_bench.txt
	! $(STAGE) --reuse $(STAGE_DIR)/$(STAGE_NAME) --scope ulsc_tb/absent --key absent_scope \
	    --out $(STAGE_DIR)/bad_absent > $(STAGE_DIR)/bad_absent.txt
	grep -q "^absent_scope: FAIL the timer reported an error .*no scope ulsc_tb/absent" $(STAGE_DIR)/bad_absent.txt
	@echo "stage-power-bad: the dump read above the DUT and under an absent scope were refused"
