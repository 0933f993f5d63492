# ==============================================================================
# ulsc_480_bind.mk  Two-cycle read checks of the 480-user derivative
# ==============================================================================

U480_BIND_DIR  := build/ulsc_480_bind
U480_BIND_BAD  := tests/cases/ulsc_480_bind_bad
U480_BIND_FILE := $(U480_SOURCES)/tb/ulsc_480_bind.sv
U480_BIND_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

U480_BIND_CASES := $(basename $(notdir $(wildcard $(U480_BIND_BAD)/*.patch)))

.PHONY: ulsc_480-bind-runs ulsc_480-bind-bad ulsc_480-bind-proof ulsc_480-bind-proof-bad \
        $(addprefix ulsc_480-bind-bad-,$(U480_BIND_CASES))

# ------------------------------------------------------------------------------
# Bench build and runs
# ------------------------------------------------------------------------------

# Kit models as libraries, so that only the cells and macros in use are built
U480_BIND_MODELS := $(foreach model,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                      sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v,-v $(U480_BIND_KIT)/$(model))

U480_BIND_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(U480_DESIGN)"))["clocks"][0]["period_ns"])')

# The bind file must be the last RTL file of the derivative, as eco/ulsc_480/ulsc_480_bind.sv
define u480_bind_listed
python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
    sys.exit(0 if files and files[-1] == sys.argv[2] else "ulsc_480-bind: " + sys.argv[2] + " is not the last RTL file")' \
    $(U480_DESIGN) $(U480_BIND_FILE)
@cmp eco/ulsc_480/ulsc_480_bind.sv $(U480_BIND_FILE)
endef

# $(call u480_bind_files,TREE): RTL and bench of the derivative's sources, moved to TREE
u480_bind_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(design["files"] + design["bench"]["files"]).replace(sys.argv[2], sys.argv[3]))' \
    $(U480_DESIGN) $(U480_SOURCES)/ $(1)/

# $(call u480_bind_build,TREE,MORE_FILES): the bench, with the options of the sign-off bench build
u480_bind_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(1)/obj \
    --top-module ulsc_tb -o bench $(U480_BIND_MODELS) $$($(call u480_bind_files,$(1))) $(2) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "ulsc_480-bind: the bench of $(1) did not build"; exit 1; }

# $(call u480_bind_run,TREE,TEST,LOG,MORE_PLUSARGS): one run from the project's root
u480_bind_run = timeout 120 $(1)/obj/bench +verilator+seed+1 +test=$(2) $(4) +period_ns=$(U480_BIND_PERIOD) > $(3) 2>&1

# Edges at which each bank's checks and each OAM grant check ran, printed once at the end of a run
define U480_BIND_REPORT
module ulsc_480_bind_report;
  final begin
    $$display("U480_BIND edges checked: profile %0d %0d %0d %0d %0d %0d %0d %0d, config %0d, state %0d, log %0d; loads: profile %0d %0d %0d %0d %0d %0d %0d %0d, config %0d, state %0d, log %0d; grants: profile %0d, loop %0d, log %0d",
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[0].u_check.idle_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[1].u_check.idle_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[2].u_check.idle_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[3].u_check.idle_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[4].u_check.idle_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[5].u_check.idle_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[6].u_check.idle_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[7].u_check.idle_checks,
             ulsc_tb.dut.u_loop.u_480_bind.u_config_check.idle_checks, ulsc_tb.dut.u_loop.u_480_bind.u_state_check.idle_checks,
             ulsc_tb.dut.u_oam.u_480_bind.u_log_check.idle_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[0].u_check.load_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[1].u_check.load_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[2].u_check.load_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[3].u_check.load_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[4].u_check.load_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[5].u_check.load_checks,
             ulsc_tb.dut.u_profile.u_480_bind.g_bank[6].u_check.load_checks, ulsc_tb.dut.u_profile.u_480_bind.g_bank[7].u_check.load_checks,
             ulsc_tb.dut.u_loop.u_480_bind.u_config_check.load_checks, ulsc_tb.dut.u_loop.u_480_bind.u_state_check.load_checks,
             ulsc_tb.dut.u_oam.u_480_bind.u_log_check.load_checks,
             ulsc_tb.dut.u_profile.u_480_bind.u_grant_check.grant_checks, ulsc_tb.dut.u_loop.u_480_bind.u_grant_check.grant_checks,
             ulsc_tb.dut.u_oam.u_480_bind.u_grant_check.grant_checks);
  end
endmodule

bind ulsc_tb ulsc_480_bind_report u_480_bind_report ();
endef
export U480_BIND_REPORT

# ------------------------------------------------------------------------------
# The bench's runs with the checks
# ------------------------------------------------------------------------------

# Every run of the bench must pass with the checks armed and print its counts, and every bank's two checks must run
# in some run
ulsc_480-bind-runs: $(U480_SOURCES)/stamp
	@$(u480_bind_listed)
	rm -rf $(U480_BIND_DIR)/runs
	mkdir -p $(U480_BIND_DIR)/runs
	cp -r $(U480_SOURCES)/rtl $(U480_SOURCES)/tb $(U480_BIND_DIR)/runs/
	printf '%s\n' "$$U480_BIND_REPORT" > $(U480_BIND_DIR)/runs/report.sv
	$(call u480_bind_build,$(U480_BIND_DIR)/runs,$(U480_BIND_DIR)/runs/report.sv)
	@tests=$$(python3 -c 'import json, sys; plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    print(" ".join(p.removeprefix("+test=") if p.startswith("+test=") and " " not in p else sys.exit( \
	        "ulsc_480-bind-runs: unexpected run " + p) for p in plusargs))' $(U480_DESIGN)) || exit 1; \
	rm -f $(U480_BIND_DIR)/runs/counts.txt; failed=0; \
	for test in $$tests; do \
	    log=$(U480_BIND_DIR)/runs/$$test.log; \
	    $(call u480_bind_run,$(U480_BIND_DIR)/runs,$$test,$$log); status=$$?; \
	    last=$$(grep "^BENCH " $$log | tail -1); \
	    counts=$$(grep "^U480_BIND edges checked: " $$log); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error" $$log || [ -z "$$counts" ]; then \
	        grep -m3 -E "BENCH FAIL|%Error" $$log; \
	        echo "ulsc_480-bind-runs: test=$$test failed (exit $$status, $$log)"; failed=1; continue; \
	    fi; \
	    echo "test=$$test $${counts#U480_BIND }" | tee -a $(U480_BIND_DIR)/runs/counts.txt; \
	done; \
	test $$failed -eq 0 || exit 1
	@awk '{ gsub(/[,;]/, ""); for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) total[i] += $$i; fields = NF } \
	    END { for (i = 1; i <= fields; i++) if (i in total && total[i] == 0) { print "ulsc_480-bind-runs: a check never ran"; exit 1 } }' \
	    $(U480_BIND_DIR)/runs/counts.txt
	@echo "ulsc_480-bind-runs: every run passed with the checks armed, and every check ran"

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# Each case runs the workload and the run named here, and the first error of a failing run must be the named
# assertion
U480_BIND_PROFILE := u_profile\.u_480_bind\.g_bank\[[0-7]\]\.u_check
U480_BIND_LOOP    := u_loop\.u_480_bind\.u_(config|state)_check

# OAM profile access granted at E3, the edge after the pipeline's read
U480_BIND_RUN_oam_after_profile_read    := edges
U480_BIND_EXPECT_oam_after_profile_read := $(U480_BIND_PROFILE)\.idle_after_read

# OAM log read granted at E13, so that the pipeline's log write follows it at once
U480_BIND_RUN_oam_before_log_write      := edges
U480_BIND_EXPECT_oam_before_log_write   := u_oam\.u_480_bind\.u_log_check\.idle_after_read

# The loop's OAM unit takes the edge after its own read for a second access. After a write the second access
# breaks no bank rule, and only the grant check sees it.
U480_BIND_RUN_oam_back_to_back          := oam_inflight
U480_BIND_EXPECT_oam_back_to_back       := ($(U480_BIND_LOOP)\.idle_after_read|u_loop\.u_480_bind\.u_grant_check\.one_access)

# Loop OAM granted at E3, the edge after the pipeline's configuration and state reads
U480_BIND_RUN_loop_oam_after_read       := edges
U480_BIND_EXPECT_loop_oam_after_read    := $(U480_BIND_LOOP)\.idle_after_read

# Configuration and state read registers loaded at E3, one edge early
U480_BIND_RUN_pipeline_load_early       := random
U480_BIND_EXPECT_pipeline_load_early    := $(U480_BIND_LOOP)\.g_load\[0\]\.load_after_read

# Profile OAM read registers loaded at the edge after their read
U480_BIND_RUN_oam_load_early            := oam_inflight
U480_BIND_EXPECT_oam_load_early         := $(U480_BIND_PROFILE)\.g_load\[1\]\.load_after_read

# A second profile access for one OAM request, granted in the cycle of the first one's done
U480_BIND_RUN_oam_access_repeated       := oam_inflight
U480_BIND_EXPECT_oam_access_repeated    := u_profile\.u_480_bind\.u_grant_check\.one_access

ulsc_480-bind-bad: $(addprefix ulsc_480-bind-bad-,$(U480_BIND_CASES))
	@test -n "$(U480_BIND_CASES)" || { echo "ulsc_480-bind-bad: no case in $(U480_BIND_BAD)"; exit 1; }
	@echo "ulsc_480-bind-bad: each of $(words $(U480_BIND_CASES)) cases stopped on its assertion"

# A run that fails must stop first on the case's assertion. The same runs with the assertions off show whether the
# bench alone catches the case, which is reported and not required.
$(addprefix ulsc_480-bind-bad-,$(U480_BIND_CASES)): ulsc_480-bind-bad-%: $(U480_SOURCES)/stamp
	@test -n "$(U480_BIND_RUN_$*)" && test -n '$(U480_BIND_EXPECT_$*)' \
	    || { echo "ulsc_480-bind-bad: $* names no run or assertion"; exit 1; }
	@$(u480_bind_listed)
	rm -rf $(U480_BIND_DIR)/$*
	mkdir -p $(U480_BIND_DIR)/$*
	cp -r $(U480_SOURCES)/rtl $(U480_SOURCES)/tb $(U480_BIND_DIR)/$*/
	patch -p1 --fuzz=0 -d $(U480_BIND_DIR)/$* --no-backup-if-mismatch < $(U480_BIND_BAD)/$*.patch > /dev/null
	$(call u480_bind_build,$(U480_BIND_DIR)/$*)
	@caught=0; \
	for test in workload $(U480_BIND_RUN_$*); do \
	    log=$(U480_BIND_DIR)/$*/$$test.log; \
	    $(call u480_bind_run,$(U480_BIND_DIR)/$*,$$test,$$log); status=$$?; \
	    first=$$(grep -m1 -E "%Error|BENCH FAIL" $$log); \
	    if [ -z "$$first" ] && [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        result="passed"; \
	    elif echo "$$first" | grep -qE 'Assertion failed in [A-Za-z_.]*\.dut\.$(U480_BIND_EXPECT_$*):'; then \
	        result="stopped on $$(echo "$$first" | sed -E 's/.*Assertion failed in [A-Za-z_.]*\.dut\.([^:]*):.*/\1/')"; \
	        caught=1; \
	    else \
	        echo "ulsc_480-bind-bad: $* test=$$test failed for another reason (exit $$status): $$first"; exit 1; \
	    fi; \
	    alone=$(U480_BIND_DIR)/$*/$$test.bench.log; \
	    $(call u480_bind_run,$(U480_BIND_DIR)/$*,$$test,$$alone,+verilator+noassert); \
	    verdict=$$(grep -m1 "^BENCH FAIL" $$alone || grep "^BENCH " $$alone | tail -1); \
	    echo "ulsc_480-bind-bad: $* test=$$test $$result; bench alone: $$(echo "$${verdict:-no verdict}" | cut -c1-90)"; \
	done; \
	test $$caught -eq 1 || { echo "ulsc_480-bind-bad: $* passed both runs"; exit 1; }

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

U480_BIND_PROOF     := eco/ulsc_480/ulsc_480_bind.sby
U480_BIND_PROOF_BAD := pipeline_load_early
U480_BIND_LIBS      := cells.lib=$(U480_BIND_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       wide.lib=$(U480_BIND_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                       narrow.lib=$(U480_BIND_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call u480_bind_proof_tree,TREE): the derivative's sources, the proof and the Liberty views that name the cut cells
define u480_bind_proof_tree
rm -rf $(1)
mkdir -p $(1)
cp -r $(U480_SOURCES)/rtl $(U480_SOURCES)/tb $(1)/
cp $(U480_BIND_PROOF) $(1)/proof.sby
for pair in $(U480_BIND_LIBS); do \
    test -f $${pair#*=} || { echo "ulsc_480-bind-proof: $${pair#*=} is missing"; exit 1; }; \
    ln -s $${pair#*=} $(1)/$${pair%%=*}; \
done
endef

# Only a proof that the engine returns as PASS passes; a failure, an undecided proof or a time-out fails
ulsc_480-bind-proof: $(U480_SOURCES)/stamp
	@$(u480_bind_listed)
	$(call u480_bind_proof_tree,$(U480_BIND_DIR)/proof)
	(cd $(U480_BIND_DIR)/proof && timeout 1800 sby -f proof.sby > sby.log 2>&1); \
	    status=$$?; grep -E "summary|DONE" $(U480_BIND_DIR)/proof/sby.log | tail -4; \
	    test $$status -eq 0 && grep -q "^PASS" $(U480_BIND_DIR)/proof/proof/status \
	    || { echo "ulsc_480-bind-proof: not proved (exit $$status, $(U480_BIND_DIR)/proof/sby.log)"; exit 1; }
	@echo "ulsc_480-bind-proof: every bank read check proved"

# The proof on a bad case must fail on the case's assertion
ulsc_480-bind-proof-bad: $(U480_SOURCES)/stamp
	$(call u480_bind_proof_tree,$(U480_BIND_DIR)/proof_bad)
	patch -p1 --fuzz=0 -d $(U480_BIND_DIR)/proof_bad --no-backup-if-mismatch \
	    < $(U480_BIND_BAD)/$(U480_BIND_PROOF_BAD).patch > /dev/null
	(cd $(U480_BIND_DIR)/proof_bad && timeout 1800 sby -f proof.sby > sby.log 2>&1); \
	    status=$$?; grep -E "failed assertion|DONE" $(U480_BIND_DIR)/proof_bad/sby.log | tail -3; \
	    test $$status -eq 2 && grep -qE 'failed assertion .*$(U480_BIND_EXPECT_$(U480_BIND_PROOF_BAD))' \
	        $(U480_BIND_DIR)/proof_bad/sby.log \
	    || { echo "ulsc_480-bind-proof-bad: $(U480_BIND_PROOF_BAD) not refused on its assertion (exit $$status)"; exit 1; }
	@echo "ulsc_480-bind-proof-bad: $(U480_BIND_PROOF_BAD) refused on its assertion"
