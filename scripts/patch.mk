# ==============================================================================
# patch.mk  Exact application of the revision patches
# ==============================================================================

PATCH_CHECK := bash scripts/patch_check.sh
PATCH_BAD   := tests/cases/patch_bad

.PHONY: patch-check patch-check-bad

patch-check:
	$(PATCH_CHECK)

# A patch with one context line changed, one with a hunk header moved and a missing patch must each be refused
patch-check-bad:
	status=0; out=$$($(PATCH_CHECK) $(PATCH_BAD)) || status=$$?; echo "$$out"; test $$status -eq 1 && \
	    printf "%s\n" "$$out" | grep -q "^FAIL $(PATCH_BAD)/context.patch: patch exit 1," && \
	    printf "%s\n" "$$out" | grep -q "^    model/gen_cases.py: Hunk #[0-9]* FAILED at " && \
	    printf "%s\n" "$$out" | grep -q "^FAIL $(PATCH_BAD)/offset.patch: patch exit 0," && \
	    printf "%s\n" "$$out" | grep -q "^    model/gen_cases.py: Hunk #[0-9]* succeeded at [0-9]* (offset -3 lines)" && \
	    printf "%s\n" "$$out" | grep -q "^patch_check: FAIL, 2 of 2 patches do not apply exactly"
	status=0; $(PATCH_CHECK) $(PATCH_BAD)/absent.patch || status=$$?; test $$status -eq 2
	@echo "patch-check-bad: the changed context line, the moved hunk header and the missing patch were refused"
