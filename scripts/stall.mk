# ==============================================================================
# stall.mk  Stall case against designs that drop a window one edge off
# ==============================================================================

STALL_BAD     := tests/cases/stall_bad
STALL_BAD_DIR := build/stall_bad

.PHONY: stall-case-bad

# A command FIFO that reports full from its occupancy after E12, or after E14, must fail the stall run and only it
stall-case-bad:
	@for variant in after_e12 after_e14; do \
	    tree=$(STALL_BAD_DIR)/$$variant; \
	    rm -rf $$tree && mkdir -p $$tree && \
	    git ls-files -z | xargs -0 cp --parents -t $$tree && \
	    patch -p1 --fuzz=0 -d $$tree --no-backup-if-mismatch < $(STALL_BAD)/$$variant.patch > /dev/null || exit 1; \
	    (cd $$tree && signoff run signoff/ulsc.toml -j $(THREADS) --only bench --out build/bench) \
	        > $(STALL_BAD_DIR)/$$variant.txt 2>&1 && { echo "stall-case-bad: $$variant passed the bench"; exit 1; }; \
	    grep -q "^FAIL  bench  *13 of 14 items passed" $(STALL_BAD_DIR)/$$variant.txt && \
	    grep -q "fail run/test=stall:" $(STALL_BAD_DIR)/$$variant.txt || \
	        { echo "stall-case-bad: $$variant did not fail the stall run alone"; exit 1; }; \
	    grep "fail run/test=stall:" $(STALL_BAD_DIR)/$$variant.txt | cut -c1-140; \
	done
	@echo "stall-case-bad: both designs failed the stall run, and only it"
