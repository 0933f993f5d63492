# ==============================================================================
# power.mk  Power census of a signed-off revision on the workload
# ==============================================================================

POWER_RUN      ?= build/signoff/prod_power
POWER_NETLIST  ?= build/prod/final/ulsc_prod.v
POWER_REVISION ?= $(basename $(notdir $(POWER_NETLIST)))
POWER_DIR      ?= build/census/$(POWER_REVISION)
POWER_LIBS     ?= $(TYPICAL_LIBS)
POWER_RTL      ?= rtl
POWER_PHASES   ?= $(POWER_DIR)/phases.log
PHASE_BENCH    ?= tb/ulsc_phase_count.sv
PHASE_COUNT    ?= tools/phase_count.sh
POWER_BAD      := tests/cases/power_census_bad
POWER_BAD_DIR  := build/census/bad

CENSUS = python3 scripts/power_census.py $(addprefix --liberty ,$(POWER_LIBS))

.PHONY: power-census power-census-bad

# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------

# Core cycles and bank pin states per workload phase, from an RTL run of the locked bench under a wrapper
$(POWER_PHASES): $(PHASE_BENCH) $(PHASE_COUNT) tb/ulsc_tb.sv $(wildcard $(POWER_RTL)/*.sv) design.json
	$(PHASE_COUNT) $(PHASE_BENCH) $@ $(POWER_RTL)

power-census: $(POWER_PHASES)
	@test -n "$(POWER_LIBS)" || { echo "power-census: no Liberty (POWER_LIBS)"; exit 1; }
	$(CENSUS) --run $(POWER_RUN) --netlist $(POWER_NETLIST) --phases $(POWER_PHASES) --out $(POWER_DIR)/census.txt

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# The small base case must pass; a table without a column, an activity line that does not parse and a register
# clocked through logic must each be refused for its own reason
power-census-bad:
	@mkdir -p $(POWER_BAD_DIR)
	$(CENSUS) --run $(POWER_BAD)/base --netlist $(POWER_BAD)/base/netlist.v --phases $(POWER_BAD)/base/phases.log \
	    --out $(POWER_BAD_DIR)/base.txt
	$(CENSUS) --run $(POWER_BAD)/base --instances $(POWER_BAD)/missing_column/instances.tsv \
	    --netlist $(POWER_BAD)/base/netlist.v --phases $(POWER_BAD)/base/phases.log \
	    --out $(POWER_BAD_DIR)/missing_column.txt 2> $(POWER_BAD_DIR)/missing_column.log; test $$? -eq 1
	grep -q "^power_census: FAIL .*missing column switching_w" $(POWER_BAD_DIR)/missing_column.log
	$(CENSUS) --run $(POWER_BAD)/base --activity $(POWER_BAD)/unparsed_activity/activity.tcl \
	    --netlist $(POWER_BAD)/base/netlist.v --phases $(POWER_BAD)/base/phases.log \
	    --out $(POWER_BAD_DIR)/unparsed_activity.txt 2> $(POWER_BAD_DIR)/unparsed_activity.log; test $$? -eq 1
	grep -q "^power_census: FAIL .*activity.tcl line [0-9]*: unparsed line" $(POWER_BAD_DIR)/unparsed_activity.log
	$(CENSUS) --run $(POWER_BAD)/base --instances $(POWER_BAD)/logic_clock/instances.tsv \
	    --netlist $(POWER_BAD)/logic_clock/netlist.v --phases $(POWER_BAD)/base/phases.log \
	    --out $(POWER_BAD_DIR)/logic_clock.txt 2> $(POWER_BAD_DIR)/logic_clock.log; test $$? -eq 1
	grep -q "^power_census: FAIL 2 of 2 registers have a clock that is not traced" $(POWER_BAD_DIR)/logic_clock.log
	@echo "power-census-bad: the base case passed; the missing column, the unparsed line and the logic clock were refused"
