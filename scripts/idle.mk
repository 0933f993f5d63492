# ==============================================================================
# idle.mk  Idle power check and stage power of the layouts
# ==============================================================================

IDLE_DIR      := build/idle
IDLE_BAD_DIR  := $(IDLE_DIR)/bad
IDLE          = python3 tools/idle_power.py gates --libs $(TYPICAL_LIBS) --threads $(THREADS)

.PHONY: idle-power-prod idle-power-lp idle-power-bad idle-bench-rtl \
        stage-power stage-power-bad stage-idle-power stage-idle-power-bad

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

STAGE_DB            ?= build/flow/cts.odb
STAGE_SDC           ?= constraints/ulsc_func.sdc
STAGE_DESIGN        ?= design.json
STAGE_NAME          ?= $(basename $(notdir $(STAGE_DB)))
STAGE_DIR           := build/stagepower
STAGE_BAD_DIR       := $(STAGE_DIR)/bad
# A database from before the clock tree is read with ideal clocks
STAGE_TREE          ?= $(if $(findstring placed,$(STAGE_NAME)),0,1)
STAGE_COMPARE_MW    ?=
# The low-power revision's limits are reported against; a maximum given here fails the rule
STAGE_LIMIT_MW      ?= 16.0
STAGE_IDLE_LIMIT_MW ?= $(ulsc_lp_IDLE_MAX_MW)
STAGE_MAX_MW        ?=
STAGE_IDLE_MAX_MW   ?=

STAGE = python3 tools/stage_power.py --db $(STAGE_DB) --sdc $(STAGE_SDC) --design $(STAGE_DESIGN) \
            --libs $(TYPICAL_LIBS) --layout "$(LAYOUT)" --rc-script $(RC_SCRIPT) \
            --via-resistance "$(VIA_RESISTANCE)" --fill-cells "$(FILL_CELLS)" --tree $(STAGE_TREE) --threads $(THREADS)
STAGE_IDLE = $(STAGE) --bench idle --key stage_idle_power

stage-power:
	$(STAGE) --out $(STAGE_DIR)/$(STAGE_NAME) --limit-mw $(STAGE_LIMIT_MW) \
	    $(if $(STAGE_MAX_MW),--max-mw $(STAGE_MAX_MW)) $(if $(STAGE_COMPARE_MW),--compare-mw $(STAGE_COMPARE_MW))

stage-idle-power:
	$(STAGE_IDLE) --out $(STAGE_DIR)/$(STAGE_NAME) --limit-mw $(STAGE_IDLE_LIMIT_MW) \
	    $(if $(STAGE_IDLE_MAX_MW),--max-mw $(STAGE_IDLE_MAX_MW))

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# On the run of stage-power: the dump read one level above the DUT, where its names miss the design's pins, and a
# SPEF cut after 20,000 nets, whose missing wires the tie cells' exception must not hide, must each be refused
stage-power-bad:
	@mkdir -p $(STAGE_BAD_DIR)/short
	! $(STAGE) --reuse $(STAGE_DIR)/$(STAGE_NAME) --scope ulsc_tb --key bench_scope --out $(STAGE_BAD_DIR)/bench \
	    > $(STAGE_BAD_DIR)/bench.txt
	grep -q "^bench_scope: FAIL [0-9.]*% of pins get their activity from the simulation, under 95%" \
	    $(STAGE_BAD_DIR)/bench.txt
	cp $(STAGE_DIR)/$(STAGE_NAME)/stage.v $(STAGE_DIR)/$(STAGE_NAME)/netlist.log $(STAGE_DIR)/$(STAGE_NAME)/sim.log \
	    $(STAGE_BAD_DIR)/short
	ln -sf $(abspath $(STAGE_DIR)/$(STAGE_NAME)/stage.vcd) $(STAGE_BAD_DIR)/short/stage.vcd
	awk '/^\*D_NET/ { nets++ } nets <= 20000' $(STAGE_DIR)/$(STAGE_NAME)/stage.spef > $(STAGE_BAD_DIR)/short/stage.spef
	! $(STAGE) --reuse $(STAGE_BAD_DIR)/short --key short_spef --out $(STAGE_BAD_DIR)/short_run \
	    > $(STAGE_BAD_DIR)/short.txt
	grep -q "^short_spef: FAIL [0-9]* connected drivers have no parasitics in the SPEF" $(STAGE_BAD_DIR)/short.txt
	@echo "stage-power-bad: the dump read above the DUT and the short SPEF were refused"

# On the idle run of stage-idle-power: a maximum below its figure, a dump cut short of the bench's window and the
# dump read above the DUT must each be refused for its own reason
stage-idle-power-bad:
	@mkdir -p $(STAGE_BAD_DIR)/idle_cut/idle
	! $(STAGE_IDLE) --reuse $(STAGE_DIR)/$(STAGE_NAME) --max-mw 0.1 --key idle_over \
	    --out $(STAGE_BAD_DIR)/idle_over > $(STAGE_BAD_DIR)/idle_over.txt
	grep -q "^idle_over: FAIL [0-9.]* mW, over the limit of 0.1 mW" $(STAGE_BAD_DIR)/idle_over.txt
	cp $(STAGE_DIR)/$(STAGE_NAME)/stage.v $(STAGE_DIR)/$(STAGE_NAME)/stage.spef $(STAGE_DIR)/$(STAGE_NAME)/netlist.log \
	    $(STAGE_BAD_DIR)/idle_cut
	cp $(STAGE_DIR)/$(STAGE_NAME)/idle/sim.log $(STAGE_BAD_DIR)/idle_cut/idle
	awk '/^#[0-9]+/ { stamps++ } stamps <= 1000' $(STAGE_DIR)/$(STAGE_NAME)/idle/idle.vcd \
	    > $(STAGE_BAD_DIR)/idle_cut/idle/idle.vcd
	! $(STAGE_IDLE) --reuse $(STAGE_BAD_DIR)/idle_cut --key idle_cut --out $(STAGE_BAD_DIR)/idle_cut_run \
	    > $(STAGE_BAD_DIR)/idle_cut.txt
	grep -q "^idle_cut: FAIL the dump spans [0-9]* to [0-9]* ps, the bench's window" $(STAGE_BAD_DIR)/idle_cut.txt
	! $(STAGE_IDLE) --reuse $(STAGE_DIR)/$(STAGE_NAME) --scope ulsc_idle_tb --key idle_scope \
	    --out $(STAGE_BAD_DIR)/idle_scope > $(STAGE_BAD_DIR)/idle_scope.txt
	grep -q "^idle_scope: FAIL [0-9.]*% of pins get their activity from the simulation, under 95%" \
	    $(STAGE_BAD_DIR)/idle_scope.txt
	@echo "stage-idle-power-bad: the maximum under the figure, the cut dump and the dump read above the DUT were refused"
