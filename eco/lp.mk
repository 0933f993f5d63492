# ==============================================================================
# lp.mk  Patched sources and function of the low-power revision
# ==============================================================================

LP_SOURCES     := build/lp/src
LP_PATCH       := eco/ulsc_lp.patch
LP_BIND_SOURCE := $(wildcard eco/ulsc_lp_bind.sv)
LP_BIND        := $(if $(LP_BIND_SOURCE),$(LP_SOURCES)/tb/ulsc_lp_bind.sv)
LP_CONFIG      := signoff/ulsc_lp.toml

.PHONY: lp-sources lp-function lp-mutants lp-model-tests lp-xcheck

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Whether a bind file is present, rewritten only when that changes
$(HASHES)/eco/lp_bind.txt: FORCE
	@$(call replace_changed,echo "$(LP_BIND_SOURCE)")

# The frozen RTL, model and bench with the low-power patch. The bench's cases are the released ones.
lp-sources: $(LP_SOURCES)/design.json

$(LP_SOURCES)/design.json: $(call hashed,$(RTL) tb/ulsc_tb.sv $(wildcard model/*.py) design.json $(LP_PATCH) \
        eco/lp_design.py $(LP_BIND_SOURCE)) $(HASHES)/eco/lp_bind.txt
	. scripts/build_lock.sh && \
	rm -rf $(LP_SOURCES) && \
	mkdir -p $(LP_SOURCES) && \
	git ls-files -z rtl model tb | xargs -0 cp --parents -t $(LP_SOURCES) && \
	patch -p1 --fuzz=0 -d $(LP_SOURCES) --no-backup-if-mismatch < $(LP_PATCH) && \
	$(if $(LP_BIND),cp $(LP_BIND_SOURCE) $(LP_BIND) &&) \
	python3 eco/lp_design.py design.json $(LP_SOURCES) --sdc constraints/ulsc_lp_func.sdc \
	    $(if $(LP_BIND),--bind $(LP_BIND)) > $@.new && \
	mv $@.new $@

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The lock and the released bench's ten runs on the patched RTL, with coverage and mutants as the base's
lp-function: $(LP_SOURCES)/design.json
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/lp_function

lp-mutants: $(LP_SOURCES)/design.json
	signoff run $(LP_CONFIG) -j $(THREADS) --only coverage,mutants --out build/signoff/lp_mutants

# The model is not patched, so its tests run on the copy as released
lp-model-tests: $(LP_SOURCES)/design.json
	cd $(LP_SOURCES) && python3 -m pytest -q model/test_model.py

# Four-state reset run of the released bench on the patched RTL
lp-xcheck: $(LP_SOURCES)/design.json
	bash tools/xcheck.sh $(LP_SOURCES)/rtl build/signoff/lp_xcheck
