# ==============================================================================
# metal.mk  Metal revision by a metal-only ECO on the production layout
# ==============================================================================

METAL_DIR   := build/metal
METAL_SRC   := $(METAL_DIR)/src
METAL_PATCH := eco/ulsc_prod_m1.patch
METAL_RUNS  := +test=no_path_tpc
METAL_RTL   := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))

METAL_RUN   := FLOW_DIR=$(METAL_DIR) FLOW_SDC=$(PROD_SDC) $(RUN)
METAL_LOGS  := $(METAL_DIR)/logs
METAL_FINAL := $(METAL_DIR)/final

.PHONY: metal metal-sources metal-function metal-synth metal-picture metal-masks metal-masks-bad equivalence-metal \
        equivalence-metal-bad

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The frozen RTL, model and bench with the metal revision's patch, and the cases of that revision
metal-sources: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(call hashed,$(RTL) tb/ulsc_tb.sv model/ulsc_model.py model/gen_cases.py \
        model/test_model.py design.json $(METAL_PATCH) eco/metal_design.py)
	. scripts/build_lock.sh && \
	rm -rf $(METAL_SRC) && \
	mkdir -p $(METAL_SRC) && \
	cp -r rtl model tb $(METAL_SRC)/ && \
	patch -p1 --fuzz=0 -d $(METAL_SRC) --no-backup-if-mismatch < $(METAL_PATCH) && \
	python3 $(METAL_SRC)/model/gen_cases.py --revision 2 --out $(METAL_SRC)/tests/cases > $(METAL_DIR)/cases.log && \
	python3 eco/metal_design.py design.json $(METAL_SRC) $(METAL_RUNS) > $@.new && \
	mv $@.new $@

# The model's tests and the patched bench on the patched RTL
metal-function: $(METAL_SRC)/design.json
	cd $(METAL_SRC) && python3 -m pytest -q model/test_model.py
	signoff run signoff/ulsc_prod_m1.toml -j $(THREADS) --only design,bench --out build/signoff/metal_function

# The patched RTL synthesized as the base is, for the logic checks
metal-synth: $(METAL_DIR)/synth/ulsc.v

$(METAL_DIR)/synth/ulsc.v: $(METAL_SRC)/design.json $(call hashed,$(SDC) $(SYNTH_SCRIPT) flow/settings.mk)
	@mkdir -p $(@D) $(METAL_LOGS)
	. scripts/build_lock.sh && \
	$(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(METAL_RTL) > $(METAL_LOGS)/synth.log 2>&1 || \
	    (tail -30 $(METAL_LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(METAL_LOGS)/synth.log

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

$(METAL_DIR)/base.odb: $(PROD_FINAL)/ulsc_prod.odb
	@mkdir -p $(@D)
	cp $< $@

$(METAL_DIR)/mapped.odb: $(METAL_DIR)/base.odb $(call hashed,eco/eco_lib.tcl eco/metal_map.tcl $(PROD_SDC)) \
        $(FLOW_COMMON)
	$(METAL_RUN) $(METAL_LOGS)/map.log $(LAYOUT) eco/metal_map.tcl

$(METAL_DIR)/routed.odb: $(METAL_DIR)/mapped.odb $(call hashed,eco/metal_route.tcl)
	$(METAL_RUN) $(METAL_LOGS)/route.log $(LAYOUT) eco/metal_route.tcl

$(METAL_FINAL)/ulsc_prod_m1.odb $(METAL_FINAL)/ulsc_prod_m1.def $(METAL_FINAL)/ulsc_prod_m1.v: \
        $(METAL_DIR)/routed.odb $(call hashed,eco/final.tcl eco/metal_final.tcl)
	$(METAL_RUN) $(METAL_LOGS)/final.log $(LAYOUT) eco/metal_final.tcl

$(METAL_FINAL)/ulsc_prod_m1.gds: $(METAL_FINAL)/ulsc_prod_m1.def $(call hashed,flow/gds.py)
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --layers $(LAYER_MAP) \
	    > $(METAL_LOGS)/gds.log 2>&1 || (tail -20 $(METAL_LOGS)/gds.log; exit 1)
	@tail -1 $(METAL_LOGS)/gds.log

metal-picture: $(METAL_DIR)/img/routed.png

$(METAL_DIR)/img/routed.png: $(METAL_FINAL)/ulsc_prod_m1.def $(call hashed,flow/picture.py)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/picture.py routed --def $< --out $@ --width $(PICTURE_WIDTH) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) > $(METAL_LOGS)/picture.log 2>&1 || \
	    (tail -20 $(METAL_LOGS)/picture.log; exit 1)
	@tail -1 $(METAL_LOGS)/picture.log

metal: metal-sources metal-synth $(METAL_FINAL)/ulsc_prod_m1.gds metal-picture

# ------------------------------------------------------------------------------
# Equivalence of the metal netlist with the patched RTL
# ------------------------------------------------------------------------------

equivalence-metal: $(METAL_FINAL)/ulsc_prod_m1.v $(METAL_DIR)/synth/ulsc.v
	$(EQUIVALENCE_JOB) $(METAL_DIR)/equivalence $(METAL_FINAL)/ulsc_prod_m1.v $(METAL_DIR)/synth/stages $(METAL_RTL)

# ------------------------------------------------------------------------------
# Masks that the metal revision changed
# ------------------------------------------------------------------------------

MASK_DIFF := python3 scripts/mask_diff.py --tech-lef $(TECH_LEF)
MASK_CASE := tests/cases/mask_diff_bad
MASK_HOLD ?= TopVia1,TopMetal1
MASKS_DIR := $(METAL_DIR)/masks

# Signal routing ends at Metal5, so the grid's top layers must stay as they are
metal-masks: $(METAL_FINAL)/ulsc_prod_m1.def
	@mkdir -p $(MASKS_DIR)
	$(MASK_DIFF) --hold $(MASK_HOLD) --out $(MASKS_DIR)/masks.txt $(PROD_FINAL)/ulsc_prod.def $< > /dev/null
	@sed -n '/^Layer/,/^Total/p' $(MASKS_DIR)/masks.txt

# A moved Metal5 stripe must fail a Metal5 hold, and a wire the script cannot read must be refused
metal-masks-bad: $(PROD_FINAL)/ulsc_prod.def
	@mkdir -p $(MASKS_DIR)/bad
	python3 $(MASK_CASE)/derive.py $< $(MASKS_DIR)/bad/moved.def
	status=0; $(MASK_DIFF) --hold Metal5 --out $(MASKS_DIR)/bad/moved.txt $< $(MASKS_DIR)/bad/moved.def \
	    > /dev/null || status=$$?; test $$status -eq 1
	grep -q "^FAIL hold Metal5: 1 removed, 1 added" $(MASKS_DIR)/bad/moved.txt
	grep -q "^Changed layers: Metal5$$" $(MASKS_DIR)/bad/moved.txt
	$(MASK_DIFF) --out $(MASKS_DIR)/bad/same.txt $(MASK_CASE)/constructs.def $(MASK_CASE)/constructs.def > /dev/null
	grep -q "^Changed layers: none$$" $(MASKS_DIR)/bad/same.txt
	status=0; $(MASK_DIFF) $(MASK_CASE)/constructs.def $(MASK_CASE)/unparsed.def \
	    > /dev/null 2> $(MASKS_DIR)/bad/unparsed.log || status=$$?; test $$status -eq 2
	grep -q "unparsed.def:15: NETS octagonal: STYLE" $(MASKS_DIR)/bad/unparsed.log
	@echo "metal-masks-bad: the moved stripe failed its hold and the unreadable wire was refused"

# The metal netlist against the frozen RTL must be found different (exit 1), not merely undecided
equivalence-metal-bad: $(METAL_FINAL)/ulsc_prod_m1.v $(FLOW_DIR)/synth/ulsc.v
	status=0; $(EQUIVALENCE_JOB) $(METAL_DIR)/equivalence_bad $(METAL_FINAL)/ulsc_prod_m1.v $(FLOW_DIR)/synth/stages \
	    $(RTL) > $(METAL_DIR)/equivalence_bad.log 2>&1 || status=$$?; test $$status -eq 1
	@echo "equivalence-metal-bad: the metal netlist differs from the frozen RTL"

# ------------------------------------------------------------------------------
# Released bench against the metal revision
# ------------------------------------------------------------------------------

BENCH_DIFF_DIR := $(METAL_DIR)/bench_diff
BENCH_DIFF     := python3 scripts/bench_diff.py --released tests/cases --metal $(METAL_SRC)/tests/cases

# The released bench on RTL other than the frozen one, through the bench runs of a copied configuration
define released-bench
	@mkdir -p $(2)
	sed 's|"rtl/|"$(1)/|' design.json > $(2)/design.json
	sed 's|^design  = "design.json"|design  = "$(2)/design.json"|' signoff/ulsc_prod.toml > $(2)/ulsc.toml
	grep -q '^design  = "$(2)/design.json"' $(2)/ulsc.toml
	signoff run $(2)/ulsc.toml -j $(THREADS) --only design,bench --out $(2)/run > $(2)/signoff.log; test $$? -le 1
endef

.PHONY: bench-diff bench-diff-rtl bench-diff-bad

# The released bench on the metal netlist must fail, and every failing line must be an IDENT read or an item whose
# expected value differs between the revisions
bench-diff: $(METAL_FINAL)/ulsc_prod_m1.v $(METAL_SRC)/design.json
	bash tools/bench_netlist.sh $< $(BENCH_DIFF_DIR)/netlist || test $$? -eq 1
	$(BENCH_DIFF) $(BENCH_DIFF_DIR)/netlist > $(BENCH_DIFF_DIR)/netlist.txt || (cat $(BENCH_DIFF_DIR)/netlist.txt; exit 1)
	@cat $(BENCH_DIFF_DIR)/netlist.txt

bench-diff-rtl: $(METAL_SRC)/design.json
	$(call released-bench,$(METAL_SRC)/rtl,$(BENCH_DIFF_DIR)/rtl)
	$(BENCH_DIFF) $(BENCH_DIFF_DIR)/rtl/run/bench > $(BENCH_DIFF_DIR)/rtl.txt || (cat $(BENCH_DIFF_DIR)/rtl.txt; exit 1)
	@cat $(BENCH_DIFF_DIR)/rtl.txt

# A stray failing line, a design with the IDENT change alone and the released design must each be refused
bench-diff-bad: bench-diff-rtl
	python3 tests/cases/bench_diff_bad/derive.py stray $(BENCH_DIFF_DIR)/rtl/run/bench $(BENCH_DIFF_DIR)/bad/stray
	! $(BENCH_DIFF) $(BENCH_DIFF_DIR)/bad/stray > $(BENCH_DIFF_DIR)/bad/stray.txt
	grep -q "^FAIL first_path: line [0-9]*: .* read of 0010 " $(BENCH_DIFF_DIR)/bad/stray.txt
	python3 tests/cases/bench_diff_bad/derive.py ident rtl $(BENCH_DIFF_DIR)/bad/ident_rtl
	$(call released-bench,$(BENCH_DIFF_DIR)/bad/ident_rtl,$(BENCH_DIFF_DIR)/bad/ident)
	! $(BENCH_DIFF) $(BENCH_DIFF_DIR)/bad/ident/run/bench > $(BENCH_DIFF_DIR)/bad/ident.txt
	grep -q "^FAIL workload: [0-9]* commands of case workload .* did not fail" $(BENCH_DIFF_DIR)/bad/ident.txt
	$(call released-bench,rtl,$(BENCH_DIFF_DIR)/bad/released)
	! $(BENCH_DIFF) $(BENCH_DIFF_DIR)/bad/released/run/bench > $(BENCH_DIFF_DIR)/bad/released.txt
	grep -q "^FAIL first_path: the released bench passed" $(BENCH_DIFF_DIR)/bad/released.txt
	@echo "bench-diff-bad: a stray failing line, an IDENT-only design and the released design were refused"
