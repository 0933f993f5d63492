# ==============================================================================
# views.mk  Hand-off views of each revision and their check
# ==============================================================================

# ------------------------------------------------------------------------------
# Revisions and corners
# ------------------------------------------------------------------------------

VIEW_REVISIONS  := ulsc ulsc_prod ulsc_prod_m1 ulsc_compact ulsc_150 ulsc_lp ulsc_480
VIEW_CORNERS    := slow typical fast
VIEW_THREADS    := 4
VIEW_OBS_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5

export TYPICAL_CORNER := typ_1p20V_25C
export TYPICAL_LIBS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYPICAL_CORNER).lib \
                         $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(TYPICAL_CORNER).lib \
                         $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(TYPICAL_CORNER).lib

# Layout folder and functional constraints of each revision
ulsc_LAYOUT         := $(FINAL_DIR)
ulsc_SDC            := constraints/ulsc_func.sdc
ulsc_prod_LAYOUT    := build/prod/final
ulsc_prod_SDC       := constraints/ulsc_prod_func.sdc
ulsc_prod_m1_LAYOUT := build/metal/final
ulsc_prod_m1_SDC    := constraints/ulsc_prod_func.sdc
ulsc_compact_LAYOUT := build/compact/final
ulsc_compact_SDC    := constraints/ulsc_prod_func.sdc
ulsc_150_LAYOUT     := build/speed/final
ulsc_150_SDC        := constraints/ulsc_150_func.sdc
ulsc_lp_LAYOUT      := build/lp/final
ulsc_lp_SDC         := constraints/ulsc_lp_func.sdc
ulsc_480_LAYOUT     := build/ulsc_480/final
ulsc_480_SDC        := constraints/ulsc_480_func.sdc

# Kit views of a revision whose banks take masters of their own, over the exported ones, and its fill cells (decaps
# among them), which the netlists leave out
ulsc_480_SETTINGS   := flow/ulsc_480/settings.mk
ulsc_480_KIT         = MACRO_LEFS='$(U480_VALUE_MACRO_LEFS)' SLOW_LIBS='$(U480_VALUE_SLOW_LIBS)' \
                      FAST_LIBS='$(U480_VALUE_FAST_LIBS)' TYPICAL_LIBS='$(U480_TYPICAL_LIBS)' \
                      FILL_CELLS='$(U480_VALUE_FILL_CELLS)'
U480_TYPICAL_LIBS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYPICAL_CORNER).lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(TYPICAL_CORNER).lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(TYPICAL_CORNER).lib

# The two-cycle bank read names the banks' clock pins, which the model has not, so the model's port slacks are
# timed without its three lines. Its paths start and end inside the block. Without them the block's data ports keep
# their slacks at every corner, and only the clock port's, which the check does not compare, takes the failing reads.
ulsc_480_INTERNAL   := bank_clocks
ulsc_480_INTERNAL_LINES := 3

VIEW_ODB     ?= $($(REVISION)_LAYOUT)/$(REVISION).odb
VIEW_DEF     ?= $($(REVISION)_LAYOUT)/$(REVISION).def
VIEW_NETLIST ?= $($(REVISION)_LAYOUT)/$(REVISION).v
VIEW_GDS     ?= $($(REVISION)_LAYOUT)/$(REVISION).gds
VIEW_SDC     ?= $($(REVISION)_SDC)
VIEW_KIT      = $($(REVISION)_KIT)
VIEW_INTERNAL = $($(REVISION)_INTERNAL)

VIEW_DIR       := build/views/$(REVISION)
VIEW_WORK      := $(VIEW_DIR)/work
VIEW_CHECK_DIR := build/views_check/$(REVISION)
VIEW_BAD_DIR   := build/views_check/bad

# The targets of one revision need its name
ifneq ($(filter view-files view-check view-check-bad,$(MAKECMDGOALS)),)
ifeq ($(filter $(REVISION),$(VIEW_REVISIONS)),)
$(error REVISION is $(REVISION), not one of $(VIEW_REVISIONS))
endif
endif

.PHONY: views view-files views-check view-check views-check-bad view-check-bad

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

views:
	@for revision in $(VIEW_REVISIONS); do \
	    $(MAKE) --no-print-directory view-files REVISION=$$revision THREADS=$(VIEW_THREADS) || exit 1; \
	done

VIEW_BASE    := $(VIEW_DIR)/$(REVISION)
VIEW_LIBS    := $(VIEW_CORNERS:%=$(VIEW_BASE)_%.lib)
VIEW_SPEFS   := $(VIEW_CORNERS:%=$(VIEW_DIR)/parasitics/%.spef)
VIEW_SESSION := $(VIEW_WORK)/abstract.lef $(VIEW_BASE).v $(VIEW_BASE)_power.v $(VIEW_BASE).sdc $(VIEW_SPEFS)

view-files: $(VIEW_BASE).gds $(VIEW_BASE).odb $(VIEW_BASE).def $(VIEW_BASE).lef $(VIEW_SESSION) $(VIEW_LIBS)
	@ls -l $^ | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# The layout is taken as built and never rebuilt from here. Each file is copied when its content changed, so
# that the views stay whole while a layout run rewrites its folder.
view_copy = test -f $(1) || (echo "views: no $(1), the layout of $(REVISION) is not built"; exit 1); \
            mkdir -p $(@D); cmp -s $(1) $@ || (cp $(1) $@.new && mv $@.new $@ && echo "copied $(1)")

$(VIEW_BASE).odb: FORCE
	@$(call view_copy,$(VIEW_ODB))

$(VIEW_BASE).def: FORCE
	@$(call view_copy,$(VIEW_DEF))

$(VIEW_BASE).gds: FORCE
	@test ! $(VIEW_DEF) -nt $(VIEW_GDS) || (echo "views: $(VIEW_GDS) is older than $(VIEW_DEF)"; exit 1)
	@$(call view_copy,$(VIEW_GDS))

# extract_corners writes under FLOW_DIR/parasitics, with the typical corner at the rules' own capacitance
VIEW_ENV := REVISION=$(REVISION) VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_BASE).odb VIEW_SDC=$(VIEW_SDC) \
            FLOW_DIR=$(VIEW_DIR) CAPACITANCE_SCALE="$(CAPACITANCE_SCALE) typical 1.00"

VIEW_SCRIPTS := flow/views.tcl flow/lib.tcl flow/settings.mk flow/views.mk flow/run_stage.py $($(REVISION)_SETTINGS)

$(VIEW_SESSION) &: $(VIEW_BASE).odb $(VIEW_SDC) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_WORK)
	VIEW_CORNER= $(VIEW_ENV) $(VIEW_KIT) $(RUN) $(VIEW_WORK)/views.log $(LAYOUT) flow/views.tcl

$(VIEW_BASE).lef: $(VIEW_WORK)/abstract.lef scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $< $@ --obs-layers $(VIEW_OBS_LAYERS)

# The models' SDC has no driving cells, so that none can be counted into the arcs
$(VIEW_WORK)/model.sdc: $(VIEW_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# One session a corner. The writer leaves the derates off the clock-to-output and clock tree arcs, and
# derate_model.py puts them on, as on the setup and hold arcs.
$(VIEW_BASE)_%.lib: $(VIEW_DIR)/parasitics/%.spef $(VIEW_WORK)/model.sdc $(VIEW_SCRIPTS) scripts/derate_model.py
	VIEW_CORNER=$* $(VIEW_ENV) $(VIEW_KIT) $(RUN) $(VIEW_WORK)/model_$*.log $(LAYOUT) flow/views.tcl
	python3 scripts/derate_model.py --sdc $(VIEW_WORK)/model.sdc $(VIEW_WORK)/model_$*.lib $@

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

VIEW_TOLERANCE := 0.015
VIEW_SLACKS    := $(foreach kind,block model,$(VIEW_CORNERS:%=$(VIEW_CHECK_DIR)/$(kind)_%.txt))
VIEW_TIMING    := VIEW_MODEL_SDC=$(VIEW_WORK)/model.sdc VIEW_NETLIST=$(VIEW_BASE).v \
                  VIEW_WRAPPER=$(VIEW_CHECK_DIR)/wrapper.v
VIEW_CHECK      = python3 scripts/check_views.py check --def $(VIEW_BASE).def --netlist $(VIEW_BASE).v \
                  --power-netlist $(VIEW_BASE)_power.v --layout-netlist $(VIEW_NETLIST) \
                  --obs-layers $(VIEW_OBS_LAYERS) --tolerance $(VIEW_TOLERANCE)

views-check:
	@for revision in $(VIEW_REVISIONS); do \
	    $(MAKE) --no-print-directory view-check REVISION=$$revision THREADS=$(VIEW_THREADS) || exit 1; \
	done

$(VIEW_CHECK_DIR)/wrapper.v: $(VIEW_BASE).v scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py wrapper $< $@

# The model's constraints, without those on internal pins
VIEW_WRAPPER_SDC   = $(if $(VIEW_INTERNAL),$(VIEW_CHECK_DIR)/wrapper.sdc,$(VIEW_WORK)/model.sdc)
VIEW_MODEL_TIMING  = $(VIEW_TIMING)$(if $(VIEW_INTERNAL), VIEW_MODEL_SDC=$(VIEW_WRAPPER_SDC))

$(VIEW_CHECK_DIR)/wrapper.sdc: $(VIEW_WORK)/model.sdc
	@mkdir -p $(@D)
	sed '/$(VIEW_INTERNAL)/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq $($(REVISION)_INTERNAL_LINES)

# The block on its netlist and SPEF, and its model in a wrapper, each timed alone at one corner
$(VIEW_CHECK_DIR)/block_%.txt: $(VIEW_DIR)/parasitics/%.spef $(VIEW_BASE).v $(VIEW_WORK)/model.sdc \
        scripts/view_timing.tcl
	@mkdir -p $(@D)
	VIEW_TIMING=block VIEW_CORNER=$* VIEW_SPEF=$< VIEW_SLACK=$@ $(VIEW_TIMING) $(VIEW_KIT) \
	    $(RUN) $(VIEW_CHECK_DIR)/block_$*.log $(LAYOUT) scripts/view_timing.tcl

$(VIEW_CHECK_DIR)/model_%.txt: $(VIEW_BASE)_%.lib $(VIEW_CHECK_DIR)/wrapper.v $(VIEW_WRAPPER_SDC) \
        scripts/view_timing.tcl
	VIEW_TIMING=model VIEW_CORNER=$* VIEW_MODEL=$< VIEW_SLACK=$@ $(VIEW_MODEL_TIMING) \
	    $(RUN) $(VIEW_CHECK_DIR)/model_$*.log $(LAYOUT) scripts/view_timing.tcl

view-check: $(VIEW_BASE).lef $(VIEW_BASE).def $(VIEW_SESSION) $(VIEW_LIBS) $(VIEW_SLACKS)
	$(VIEW_CHECK) --lef $(VIEW_BASE).lef \
	    $(foreach corner,$(VIEW_CORNERS),--model $(corner) $(VIEW_BASE)_$(corner).lib \
	        $(VIEW_CHECK_DIR)/block_$(corner).txt $(VIEW_CHECK_DIR)/model_$(corner).txt) \
	    > $(VIEW_CHECK_DIR)/check.txt || (cat $(VIEW_CHECK_DIR)/check.txt; exit 1)
	@cat $(VIEW_CHECK_DIR)/check.txt

# On the base: a LEF with s_est_tvalid on the north edge and a slow model whose s_est_tvalid setup is 100 ps
# longer must both be refused, while the command ports still pass
views-check-bad:
	$(MAKE) --no-print-directory view-check-bad REVISION=ulsc THREADS=$(VIEW_THREADS)

view-check-bad: $(VIEW_BASE).lef $(VIEW_BASE).def $(VIEW_SESSION) $(VIEW_BASE)_slow.lib \
        $(VIEW_CHECK_DIR)/block_slow.txt $(VIEW_CHECK_DIR)/wrapper.v $(VIEW_WRAPPER_SDC)
	@mkdir -p $(VIEW_BAD_DIR)
	python3 scripts/views_fault.py lef $(VIEW_BASE).lef $(VIEW_BAD_DIR)/$(REVISION).lef
	python3 scripts/views_fault.py liberty $(VIEW_BASE)_slow.lib $(VIEW_BAD_DIR)/$(REVISION)_slow.lib
	VIEW_TIMING=model VIEW_CORNER=slow VIEW_MODEL=$(VIEW_BAD_DIR)/$(REVISION)_slow.lib \
	    VIEW_SLACK=$(VIEW_BAD_DIR)/model_slow.txt $(VIEW_MODEL_TIMING) \
	    $(RUN) $(VIEW_BAD_DIR)/model_slow.log $(LAYOUT) scripts/view_timing.tcl
	! $(VIEW_CHECK) --lef $(VIEW_BAD_DIR)/$(REVISION).lef --model slow $(VIEW_BAD_DIR)/$(REVISION)_slow.lib \
	    $(VIEW_CHECK_DIR)/block_slow.txt $(VIEW_BAD_DIR)/model_slow.txt > $(VIEW_BAD_DIR)/check.txt
	grep -q "^FAIL lef pins .*s_est_tvalid LEF Metal. north" $(VIEW_BAD_DIR)/check.txt
	grep -q "^FAIL slow s_est_\* timing .*setup -[0-9.]* ps at s_est_tvalid" $(VIEW_BAD_DIR)/check.txt
	grep -q "^PASS slow m_cmd_\* timing" $(VIEW_BAD_DIR)/check.txt
	@echo "views-check-bad: the pin on the north edge and the longer setup were refused"
