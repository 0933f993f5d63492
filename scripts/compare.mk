# ==============================================================================
# compare.mk  Figures of the production revision and the derivative
# ==============================================================================

COMPARE_SLACK_MAX ?= 1.0
PROD_CLASS_DIR    := $(PROD_DIR)/classes
U480_CLASS_DIR    := $(U480_DIR)/classes
U480_POWER_RUN    ?= build/signoff/ulsc_480
U480_CENSUS_DIR   := build/census/ulsc_480
UNIT_AREA         := python3 scripts/unit_area.py
UNIT_AREA_BAD     := tests/cases/power_census_bad/base

.PHONY: prod-classes prod-reads prod-classes-signoff ulsc_480-classes-signoff prod-unit-area ulsc_480-unit-area \
        ulsc_480-power-census unit-area-bad

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# The production ECO rerouted only the nets that it touched, so the base's global routes stand for it, timed at the
# production constraints
prod-classes:
	$(call need_file,$(FLOW_DIR)/grouted.odb)
	@mkdir -p $(PROD_CLASS_DIR)
	env FLOW_DIR=$(FLOW_DIR) CLASS_STAGE=grouted CLASS_SDC=$(PROD_SDC) CLASS_PARASITICS=global_routing \
	    CLASS_SLACK_MAX=1.0 CLASS_OUT=$(PROD_CLASS_DIR)/grouted.txt \
	    $(RUN) $(PROD_CLASS_DIR)/grouted.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(PROD_CLASS_DIR)/grouted.txt --rst $(PROD_CLASS_DIR)/grouted_classes.rst

prod-reads:
	$(call need_file,$(FLOW_DIR)/grouted.odb)
	@mkdir -p $(PROD_CLASS_DIR)
	env FLOW_DIR=$(FLOW_DIR) READS_STAGE=grouted READS_SDC=$(PROD_SDC) READS_OUT=$(PROD_CLASS_DIR)/bank_reads.txt \
	    $(RUN) $(PROD_CLASS_DIR)/bank_reads.log $(LAYOUT) flow/ulsc_480/bank_reads.tcl
	@cat $(PROD_CLASS_DIR)/bank_reads.txt

# Setup endpoints of the routed layout within 1 ns of failing on sign-off's slow-corner extraction, by class
prod-classes-signoff:
	$(call need_file,$(PROD_DIR)/final/ulsc_prod.odb)
	$(call need_file,$(PROD_SPEF))
	@mkdir -p $(PROD_CLASS_DIR)
	env FLOW_DIR=$(PROD_DIR)/final CLASS_STAGE=ulsc_prod CLASS_SDC=$(PROD_SDC) CLASS_PARASITICS=$(PROD_SPEF) \
	    CLASS_SLACK_MAX=$(COMPARE_SLACK_MAX) CLASS_OUT=$(PROD_CLASS_DIR)/signoff_routed.txt \
	    $(RUN) $(PROD_CLASS_DIR)/signoff_routed.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(PROD_CLASS_DIR)/signoff_routed.txt --rst $(PROD_CLASS_DIR)/signoff_classes.rst

ulsc_480-classes-signoff:
	$(call need_file,$(U480_FINAL)/ulsc.odb)
	$(call need_file,$(U480_SPEF))
	@mkdir -p $(U480_CLASS_DIR)
	env FLOW_DIR=$(U480_FINAL) CLASS_STAGE=ulsc CLASS_SDC=$(U480_SDC) CLASS_PARASITICS=$(U480_SPEF) \
	    CLASS_SLACK_MAX=$(COMPARE_SLACK_MAX) CLASS_OUT=$(U480_CLASS_DIR)/signoff_routed.txt $(U480_VARS) \
	    $(RUN) $(U480_CLASS_DIR)/signoff_routed.log $(LAYOUT) scripts/path_classes.tcl
	python3 scripts/path_classes.py $(U480_CLASS_DIR)/signoff_routed.txt --rst $(U480_CLASS_DIR)/signoff_classes.rst

# ------------------------------------------------------------------------------
# Power and area by unit
# ------------------------------------------------------------------------------

# The phase count reads the design description of its working folder, so it runs in one that holds the
# derivative's, beside links to the build and the bench's cases
$(U480_CENSUS_DIR)/phases.log: $(U480_SOURCES)/stamp $(U480_DESIGN) $(PHASE_COUNT)
	rm -rf $(U480_CENSUS_DIR)/run
	mkdir -p $(U480_CENSUS_DIR)/run
	cp $(U480_DESIGN) $(U480_CENSUS_DIR)/run/design.json
	ln -s $(CURDIR)/build $(CURDIR)/tests $(U480_CENSUS_DIR)/run/
	cd $(U480_CENSUS_DIR)/run && bash $(CURDIR)/$(PHASE_COUNT) $(CURDIR)/$(U480_SOURCES)/tb/ulsc_phase_count.sv \
	    $(CURDIR)/$@

ulsc_480-power-census: $(U480_CENSUS_DIR)/phases.log
	$(call need_file,$(U480_NETLIST_V))
	python3 scripts/power_census.py $(addprefix --liberty ,$(U480_TYPICAL_LIBS)) --run $(U480_POWER_RUN) \
	    --netlist $(U480_NETLIST_V) --phases $< --out $(U480_CENSUS_DIR)/census.txt

prod-unit-area:
	$(call need_file,$(PROD_NETLIST))
	$(UNIT_AREA) --netlist $(PROD_NETLIST) $(addprefix --liberty ,$(TYPICAL_LIBS)) --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --groups $(POWER_RUN)/power/clocks.log --out build/census/ulsc_prod/unit_area.txt

ulsc_480-unit-area:
	$(call need_file,$(U480_NETLIST_V))
	$(UNIT_AREA) --netlist $(U480_NETLIST_V) $(addprefix --liberty ,$(U480_TYPICAL_LIBS)) \
	    --lef $(CELL_LEF) $(U480_VALUE_MACRO_LEFS) --groups $(U480_POWER_RUN)/power/clocks.log \
	    --out $(U480_CENSUS_DIR)/unit_area.txt

# The census's small base case must pass with the cell LEF and be refused without it, for want of a master's size
unit-area-bad:
	@mkdir -p build/census/bad
	$(UNIT_AREA) --netlist $(UNIT_AREA_BAD)/netlist.v $(addprefix --liberty ,$(TYPICAL_LIBS)) --lef $(CELL_LEF) \
	    --groups $(UNIT_AREA_BAD)/power/clocks.log --out build/census/bad/unit_area.txt
	! $(UNIT_AREA) --netlist $(UNIT_AREA_BAD)/netlist.v $(addprefix --liberty ,$(TYPICAL_LIBS)) --lef $(MACRO_LEFS) \
	    --groups $(UNIT_AREA_BAD)/power/clocks.log --out build/census/bad/unit_area_no_size.txt \
	    2> build/census/bad/unit_area_no_size.log
	grep -q "^unit_area: FAIL 6 masters have no LEF size, sg13g2_buf_16 first" build/census/bad/unit_area_no_size.log
	@echo "unit-area-bad: the base case passed with the cell LEF and was refused without it"
