# ==============================================================================
# checks.mk  Own sign-off checks of the layout and scan
# ==============================================================================

SCAN_NETLIST ?= $(FLOW_DIR)/final/ulsc.v
CLOCK_DEF    ?= $(FLOW_DIR)/final/ulsc.def
CLOCK_SPEF   ?= build/signoff/ulsc/parasitics/slow_1p08V_125C.spef
LAYOUT_DEF   ?= $(FLOW_DIR)/final/ulsc.def
CHECK_DIR    ?= $(FLOW_DIR)/checks
CLOCK_ARGS   ?=
LAYOUT_LEFS  := $(CELL_LEF) $(MACRO_LEFS)

.PHONY: scan-check scan-check-bad clock-tree-check clock-tree-check-bad hold-area-check hold-area-check-bad \
        outline-check outline-check-bad

scan-check:
	python3 tools/scan_shift.py $(SCAN_NETLIST) $(CHECK_DIR)/scan --chains $(SCAN_CHAINS) --balance $(SCAN_BALANCE) \
	    --threads $(THREADS)

# Two swapped scan inputs, a cut scan input, a flop held in reset and a clock gate enabled by test_mode must each be
# refused
scan-check-bad:
	@mkdir -p $(CHECK_DIR)/scan_bad
	python3 scripts/scan_fault.py swap $(SCAN_NETLIST) $(CHECK_DIR)/scan_bad/swap.v
	! python3 tools/scan_shift.py $(CHECK_DIR)/scan_bad/swap.v $(CHECK_DIR)/scan_bad/swap > $(CHECK_DIR)/scan_bad/swap.txt
	grep -q "^FAIL chain [0-9]*: ends on scan_out" $(CHECK_DIR)/scan_bad/swap.txt
	python3 scripts/scan_fault.py cut $(SCAN_NETLIST) $(CHECK_DIR)/scan_bad/cut.v
	! python3 tools/scan_shift.py $(CHECK_DIR)/scan_bad/cut.v $(CHECK_DIR)/scan_bad/cut > $(CHECK_DIR)/scan_bad/cut.txt
	grep -q "^FAIL chain [0-9]*: 0 scan loads after" $(CHECK_DIR)/scan_bad/cut.txt
	python3 scripts/scan_fault.py reset $(SCAN_NETLIST) $(CHECK_DIR)/scan_bad/reset.v
	! python3 tools/scan_shift.py $(CHECK_DIR)/scan_bad/reset.v $(CHECK_DIR)/scan_bad/reset > $(CHECK_DIR)/scan_bad/reset.txt
	grep -q "simulation FAILED" $(CHECK_DIR)/scan_bad/reset.txt
	python3 scripts/scan_fault.py gate $(SCAN_NETLIST) $(CHECK_DIR)/scan_bad/gate.v
	! python3 tools/scan_shift.py $(CHECK_DIR)/scan_bad/gate.v $(CHECK_DIR)/scan_bad/gate > $(CHECK_DIR)/scan_bad/gate.txt
	grep -q "^FAIL .*SCE driven from port test_mode" $(CHECK_DIR)/scan_bad/gate.txt
	@echo "scan-check-bad: the swapped, cut, held and test_mode-gated cases were refused"

clock-tree-check:
	python3 scripts/clock_tree.py $(CLOCK_DEF) $(CHECK_DIR)/clock $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --threads $(THREADS) \
	    $(CLOCK_ARGS)

# A skew limit of 0.01 ns must be refused
clock-tree-check-bad:
	@mkdir -p $(CHECK_DIR)/clock_bad
	! python3 scripts/clock_tree.py $(CLOCK_DEF) $(CHECK_DIR)/clock_bad --max-skew 0.01 --threads $(THREADS) \
	    > $(CHECK_DIR)/clock_bad/check.txt
	grep -q "^FAIL core_clk: skew" $(CHECK_DIR)/clock_bad/check.txt
	@echo "clock-tree-check-bad: the 0.01 ns skew limit was refused"

hold-area-check:
	python3 scripts/hold_area.py $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --work $(CHECK_DIR)/hold

# A limit of 0.5% must be refused
hold-area-check-bad:
	@mkdir -p $(CHECK_DIR)/hold
	! python3 scripts/hold_area.py $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --limit 0.5 > $(CHECK_DIR)/hold/bad.txt
	grep -q "^hold_area: FAIL" $(CHECK_DIR)/hold/bad.txt
	@echo "hold-area-check-bad: the 0.5% limit was refused"

outline-check:
	python3 scripts/check_outline.py --settings flow/settings.mk --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS)

# A die 3% taller and a west port on the north edge must be refused
outline-check-bad:
	@mkdir -p $(CHECK_DIR)/outline_bad
	python3 scripts/outline_fault.py $(LAYOUT_DEF) $(CHECK_DIR)/outline_bad/layout.def
	! python3 scripts/check_outline.py --settings flow/settings.mk --def $(CHECK_DIR)/outline_bad/layout.def \
	    --lef $(LAYOUT_LEFS) > $(CHECK_DIR)/outline_bad/check.txt
	grep -q "^FAIL aspect die" $(CHECK_DIR)/outline_bad/check.txt
	grep -q "^FAIL pins.*s_est_tvalid on north" $(CHECK_DIR)/outline_bad/check.txt
	@echo "outline-check-bad: the tall die and the stray port were refused"
