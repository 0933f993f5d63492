# ==============================================================================
# stamps.mk  Content stamps with one fixed temporary name
# ==============================================================================

# Read after the Makefile, so that these recipes replace its own
$(HASHES)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/span.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SPAN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
