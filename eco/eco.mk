# ==============================================================================
# eco.mk  Production revision by ECO on the routed base
# ==============================================================================

include eco/settings.mk

PROD_DIR := build/prod
PROD_SDC := constraints/ulsc_prod_func.sdc

PROD_RUN   := FLOW_DIR=$(PROD_DIR) FLOW_SDC=$(PROD_SDC) $(RUN)
PROD_LOGS  := $(PROD_DIR)/logs
PROD_FINAL := $(PROD_DIR)/final

.PHONY: prod prod-measure prod-picture

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# A copy of the routed base database, so that the base stays as make built it
$(PROD_DIR)/base.odb: $(FINAL_DIR)/ulsc.odb
	@mkdir -p $(@D)
	cp $< $@

prod-measure: $(PROD_DIR)/reports/measured.txt

$(PROD_DIR)/reports/measured.txt: $(PROD_DIR)/base.odb $(call hashed,eco/eco_lib.tcl eco/measure.tcl \
        eco/settings.mk $(PROD_SDC)) $(FLOW_COMMON)
	$(PROD_RUN) $(PROD_LOGS)/measure.log $(LAYOUT) eco/measure.tcl

$(PROD_DIR)/routed.odb: $(PROD_DIR)/reports/measured.txt $(call hashed,eco/fix.tcl)
	$(PROD_RUN) $(PROD_LOGS)/fix.log $(LAYOUT) eco/fix.tcl

$(PROD_FINAL)/ulsc_prod.odb $(PROD_FINAL)/ulsc_prod.def $(PROD_FINAL)/ulsc_prod.v: $(PROD_DIR)/routed.odb \
        $(call hashed,eco/final.tcl)
	$(PROD_RUN) $(PROD_LOGS)/final.log $(LAYOUT) eco/final.tcl

$(PROD_FINAL)/ulsc_prod.gds: $(PROD_FINAL)/ulsc_prod.def $(call hashed,flow/gds.py)
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --layers $(LAYER_MAP) \
	    > $(PROD_LOGS)/gds.log 2>&1 || (tail -20 $(PROD_LOGS)/gds.log; exit 1)
	@tail -1 $(PROD_LOGS)/gds.log

prod-picture: $(PROD_DIR)/img/routed.png

$(PROD_DIR)/img/routed.png: $(PROD_FINAL)/ulsc_prod.def $(call hashed,flow/picture.py)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/picture.py routed --def $< --out $@ --width $(PICTURE_WIDTH) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) > $(PROD_LOGS)/picture.log 2>&1 || \
	    (tail -20 $(PROD_LOGS)/picture.log; exit 1)
	@tail -1 $(PROD_LOGS)/picture.log

prod: $(PROD_FINAL)/ulsc_prod.gds prod-picture

# ------------------------------------------------------------------------------
# Equivalence of the production netlist with the frozen RTL
# ------------------------------------------------------------------------------

.PHONY: equivalence-prod

equivalence-prod: $(PROD_FINAL)/ulsc_prod.v
	$(EQUIVALENCE_JOB) $(PROD_DIR)/equivalence $(PROD_FINAL)/ulsc_prod.v $(FLOW_DIR)/synth/stages $(RTL)
