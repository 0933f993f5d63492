# ==============================================================================
# capture_mask.mk  Scan capture mask of the 480-user derivative
# ==============================================================================

U480_MASK_NETLIST ?= $(U480_DIR)/final/ulsc_480.v
U480_MASK_BAD     := tests/cases/ulsc_480_capture_mask_bad
U480_MASK_DIR     := $(U480_DIR)/capture_mask
U480_MASK          = python3 scripts/capture_mask.py --sdc $(U480_SDC) --liberty $(U480_VALUE_SLOW_LIBS)

.PHONY: ulsc_480-capture-mask ulsc_480-capture-mask-bad

# Read registers that the banks' DOUT pins reach in the routed netlist, by pattern
ulsc_480-capture-mask:
	$(call need_file,$(U480_MASK_NETLIST))
	$(U480_MASK) --netlist $(U480_MASK_NETLIST) --rst

# A netlist with the RESTART read register renamed must be refused, for the unnamed register and the empty pattern
ulsc_480-capture-mask-bad:
	$(call need_file,$(U480_MASK_NETLIST))
	@mkdir -p $(U480_MASK_DIR)
	python3 $(U480_MASK_BAD)/derive.py $(U480_MASK_NETLIST) $(U480_MASK_DIR)/renamed.v
	! $(U480_MASK) --netlist $(U480_MASK_DIR)/renamed.v > $(U480_MASK_DIR)/renamed.txt
	grep -q "^FAIL pattern u_loop.restart matches no register" $(U480_MASK_DIR)/renamed.txt
	grep -q "^FAIL unnamed register u_loop.restart_held reached from u_loop.u_config_bank.u_macro" \
	    $(U480_MASK_DIR)/renamed.txt
	@grep "^FAIL" $(U480_MASK_DIR)/renamed.txt
	@echo "ulsc_480-capture-mask-bad: the renamed read register was refused"
