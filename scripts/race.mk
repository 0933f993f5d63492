# ==============================================================================
# race.mk  Shared build steps run by two makes at once
# ==============================================================================

RACE_DIR     := build/race
RACE_BAD     := tests/cases/build_race_bad
RACE_TRIES   := 3
RACE_TARGETS := -j 2 ulsc_480-sources lp-sources metal-sources build/flow/span.txt
RACE         := bash scripts/build_race.sh

.PHONY: build-race-check build-race-check-bad

# Three sources folders and the content stamps under them, from an empty build folder
build-race-check:
	$(RACE) $(RACE_TRIES) $(RACE_DIR)/check $(RACE_TARGETS)

# The stamps with one fixed temporary name, and the derivative's sources without a lock, must each fail within
# 20 tries
build-race-check-bad:
	@mkdir -p $(RACE_DIR)
	@for case in stamps sources; do \
	    $(RACE) 20 $(RACE_DIR)/bad_$$case -f Makefile -f $(RACE_BAD)/$$case.mk $(RACE_TARGETS) \
	        > $(RACE_DIR)/bad_$$case.txt 2>&1 && { echo "build-race-check-bad: $$case passed 20 tries"; exit 1; }; \
	    grep -q "^build_race: FAIL at try" $(RACE_DIR)/bad_$$case.txt || \
	        { tail -5 $(RACE_DIR)/bad_$$case.txt; echo "build-race-check-bad: $$case failed for another reason"; \
	          exit 1; }; \
	    echo "build-race-check-bad: $$case: $$(grep "^build_race: FAIL at try" $(RACE_DIR)/bad_$$case.txt)"; \
	done
	@echo "build-race-check-bad: both old rules failed with two makes at once"
