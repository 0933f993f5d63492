# ==============================================================================
# lp_bind.mk  Bind checks of the low-power revision and their bad cases
# ==============================================================================

LP_BIND_DIR  := build/lp_bind
LP_BIND_BAD  := tests/cases/lp_bind_bad
LP_BIND_FILE := $(LP_SOURCES)/tb/ulsc_lp_bind.sv
LP_BIND_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

LP_BIND_CASES := $(basename $(notdir $(wildcard $(LP_BIND_BAD)/*.patch)))

.PHONY: lp-bind-runs lp-bind-bad $(addprefix lp-bind-bad-,$(LP_BIND_CASES))

# ------------------------------------------------------------------------------
# Bench build and runs
# ------------------------------------------------------------------------------

# Kit models as libraries, so that only the cells and macros in use are built
LP_BIND_MODELS := $(foreach model,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v,-v $(LP_BIND_KIT)/$(model))

LP_BIND_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The bind file must be the last RTL file of the patched sources, as eco/ulsc_lp_bind.sv
define lp_bind_listed
python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
    sys.exit(0 if files and files[-1] == sys.argv[2] else "lp-bind: " + sys.argv[2] + " is not the last RTL file")' \
    $(LP_SOURCES)/design.json $(LP_BIND_FILE)
@cmp eco/ulsc_lp_bind.sv $(LP_BIND_FILE)
endef

# $(call lp_bind_files,TREE): RTL and bench of the patched sources, moved to TREE
lp_bind_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(design["files"] + design["bench"]["files"]).replace(sys.argv[2], sys.argv[3]))' \
    $(LP_SOURCES)/design.json $(LP_SOURCES)/ $(1)/

# $(call lp_bind_build,TREE,MORE_FILES): the bench, with the options of the sign-off bench build
lp_bind_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(1)/obj \
    --top-module ulsc_tb -o bench $(LP_BIND_MODELS) $$($(call lp_bind_files,$(1))) $(2) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "lp-bind: the bench of $(1) did not build"; exit 1; }

# $(call lp_bind_run,TREE,TEST,LOG,MORE_PLUSARGS): one run from the project's root
lp_bind_run = timeout 120 $(1)/obj/bench +verilator+seed+1 +test=$(2) $(4) +period_ns=$(LP_BIND_PERIOD) > $(3) 2>&1

# Edges at which each check ran, printed once at the end of a run
define LP_BIND_REPORT
module ulsc_lp_bind_report;
  final begin
    $$display("LP_BIND edges checked: beat_valid %0d, good window_end %0d, path_valid %0d, banks enabled %0d %0d %0d %0d %0d %0d %0d %0d",
             ulsc_tb.dut.u_est_rx.u_lp_bind.beat_checks, ulsc_tb.dut.u_est_rx.u_lp_bind.user_checks,
             ulsc_tb.dut.u_loop.u_lp_bind.decision_checks,
             ulsc_tb.dut.u_profile.g_slice[0].u_slice.u_lp_bind.write_checks, ulsc_tb.dut.u_profile.g_slice[1].u_slice.u_lp_bind.write_checks,
             ulsc_tb.dut.u_profile.g_slice[2].u_slice.u_lp_bind.write_checks, ulsc_tb.dut.u_profile.g_slice[3].u_slice.u_lp_bind.write_checks,
             ulsc_tb.dut.u_profile.g_slice[4].u_slice.u_lp_bind.write_checks, ulsc_tb.dut.u_profile.g_slice[5].u_slice.u_lp_bind.write_checks,
             ulsc_tb.dut.u_profile.g_slice[6].u_slice.u_lp_bind.write_checks, ulsc_tb.dut.u_profile.g_slice[7].u_slice.u_lp_bind.write_checks);
  end
endmodule

bind ulsc_tb ulsc_lp_bind_report u_lp_bind_report ();
endef
export LP_BIND_REPORT

# ------------------------------------------------------------------------------
# The bench's runs with the checks
# ------------------------------------------------------------------------------

# Every run of the bench must pass with the checks armed and print its counts, and every check must run in some
# run. The reset phase run has no good window, so only the bank checks run in it.
lp-bind-runs: $(LP_SOURCES)/design.json
	@$(lp_bind_listed)
	rm -rf $(LP_BIND_DIR)/runs
	mkdir -p $(LP_BIND_DIR)/runs
	cp -r $(LP_SOURCES)/rtl $(LP_SOURCES)/tb $(LP_BIND_DIR)/runs/
	printf '%s\n' "$$LP_BIND_REPORT" > $(LP_BIND_DIR)/runs/report.sv
	$(call lp_bind_build,$(LP_BIND_DIR)/runs,$(LP_BIND_DIR)/runs/report.sv)
	@tests=$$(python3 -c 'import json, sys; plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    print(" ".join(p.removeprefix("+test=") if p.startswith("+test=") and " " not in p else sys.exit( \
	        "lp-bind-runs: unexpected run " + p) for p in plusargs))' $(LP_SOURCES)/design.json) || exit 1; \
	rm -f $(LP_BIND_DIR)/runs/counts.txt; \
	for test in $$tests; do \
	    log=$(LP_BIND_DIR)/runs/$$test.log; \
	    $(call lp_bind_run,$(LP_BIND_DIR)/runs,$$test,$$log); status=$$?; \
	    last=$$(grep "^BENCH " $$log | tail -1); \
	    counts=$$(grep "^LP_BIND edges checked: " $$log); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error" $$log || [ -z "$$counts" ]; then \
	        grep -E "BENCH FAIL|%Error" $$log | head -5; \
	        echo "lp-bind-runs: test=$$test failed (exit $$status, $$log)"; exit 1; \
	    fi; \
	    echo "test=$$test $${counts#LP_BIND }" | tee -a $(LP_BIND_DIR)/runs/counts.txt; \
	done
	@awk '{ gsub(/,/, ""); for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) total[i] += $$i; fields = NF } \
	    END { for (i = 1; i <= fields; i++) if (i in total && total[i] == 0) { print "lp-bind-runs: a check never ran"; exit 1 } }' \
	    $(LP_BIND_DIR)/runs/counts.txt
	@echo "lp-bind-runs: every run passed with the checks armed, and every check ran"

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# Each case runs the workload and one more run, and the first error of a failing run must be the named assertion
lp_bind_empty    :=
lp_bind_space    := $(lp_bind_empty) $(lp_bind_empty)
LP_BIND_E4_TERMS := $(subst $(lp_bind_space),|,acc_base acc_kept count_kept count_next period_reached period_zero \
                    step_span ss_total_kept ss_total_up ss_total_down tpc_total_kept tpc_total_up tpc_total_down \
                    window_count_next)

# E4 terms that skip their load while the command FIFO is full at E3
LP_BIND_RUN_terms_full_fifo         := stall
LP_BIND_EXPECT_terms_full_fifo      := u_loop\.u_lp_bind\.($(LP_BIND_E4_TERMS))_matches

# Input registers that skip the beat carrying tlast
LP_BIND_RUN_input_last_beat         := random
LP_BIND_EXPECT_input_last_beat      := u_est_rx\.u_lp_bind\.beat_(data|index)_matches

# SIR products loaded at the decision instead of E9
LP_BIND_RUN_products_at_decision    := random
LP_BIND_EXPECT_products_at_decision := u_loop\.u_lp_bind\.(target_low|target_high|floor_low|floor_high|below_target|below_floor)_matches

# Profile write pin from the pipeline's write alone, low for initialization and OAM writes
LP_BIND_RUN_bank_write_lanes        := random
LP_BIND_EXPECT_bank_write_lanes     := u_profile\.g_slice\[[0-7]\]\.u_slice\.u_lp_bind\.write_pin_matches

lp-bind-bad: $(addprefix lp-bind-bad-,$(LP_BIND_CASES))
	@test -n "$(LP_BIND_CASES)" || { echo "lp-bind-bad: no case in $(LP_BIND_BAD)"; exit 1; }
	@echo "lp-bind-bad: each of $(words $(LP_BIND_CASES)) cases stopped on its assertion"

# A run that fails must stop first on the case's assertion. The same runs with the assertions off show whether the
# bench alone catches the case, which is reported and not required.
$(addprefix lp-bind-bad-,$(LP_BIND_CASES)): lp-bind-bad-%: $(LP_SOURCES)/design.json
	@test -n "$(LP_BIND_RUN_$*)" && test -n '$(LP_BIND_EXPECT_$*)' \
	    || { echo "lp-bind-bad: $* names no run or assertion"; exit 1; }
	@$(lp_bind_listed)
	rm -rf $(LP_BIND_DIR)/$*
	mkdir -p $(LP_BIND_DIR)/$*
	cp -r $(LP_SOURCES)/rtl $(LP_SOURCES)/tb $(LP_BIND_DIR)/$*/
	patch -p1 --fuzz=0 -d $(LP_BIND_DIR)/$* --no-backup-if-mismatch < $(LP_BIND_BAD)/$*.patch > /dev/null
	$(call lp_bind_build,$(LP_BIND_DIR)/$*)
	@caught=0; \
	for test in workload $(LP_BIND_RUN_$*); do \
	    log=$(LP_BIND_DIR)/$*/$$test.log; \
	    $(call lp_bind_run,$(LP_BIND_DIR)/$*,$$test,$$log); status=$$?; \
	    first=$$(grep -m1 -E "%Error|BENCH FAIL" $$log); \
	    if [ -z "$$first" ] && [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        result="passed"; \
	    elif echo "$$first" | grep -qE 'Assertion failed in [A-Za-z_.]*\.dut\.$(LP_BIND_EXPECT_$*):'; then \
	        result="stopped on $$(echo "$$first" | sed -E 's/.*Assertion failed in [A-Za-z_.]*\.dut\.([^:]*):.*/\1/')"; \
	        caught=1; \
	    else \
	        echo "lp-bind-bad: $* test=$$test failed for another reason (exit $$status): $$first"; exit 1; \
	    fi; \
	    alone=$(LP_BIND_DIR)/$*/$$test.bench.log; \
	    $(call lp_bind_run,$(LP_BIND_DIR)/$*,$$test,$$alone,+verilator+noassert); \
	    verdict=$$(grep -m1 "^BENCH FAIL" $$alone || grep "^BENCH " $$alone | tail -1); \
	    echo "lp-bind-bad: $* test=$$test $$result; bench alone: $$(echo "$${verdict:-no verdict}" | cut -c1-90)"; \
	done; \
	test $$caught -eq 1 || { echo "lp-bind-bad: $* passed both runs"; exit 1; }
