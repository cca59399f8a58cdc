# ============================================================================
# topbench.mk : top testbench build, single runs and fault cases
# ============================================================================

TOPBENCH_BUILD  := $(BUILD)/topbench
TOPBENCH_JOBS   ?= 3
TOPBENCH_RUN    ?= +test=workload
TOPBENCH_PERIOD := 0.7143
TOPBENCH_FAULTS := $(wildcard tests/cases/topbench_faults/*.patch)

# The clock wrapper instantiates one kit cell, taken from the kit's own model
TOPBENCH_CELLS  := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

# verilator_bench(folder, RTL root) builds the bench in folder, with the
# design files read from the RTL root in place of the checkout's rtl/.
verilator_bench = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j $(TOPBENCH_JOBS) --top-module splicer_tb \
    --Mdir $(1) -o bench $(2)/models/*.sv -v $(TOPBENCH_CELLS) \
    $$($(PYTHON) scripts/design_files.py design.json | sed "s|^rtl/|$(2)/|") \
    $$($(PYTHON) scripts/design_files.py design.json --bench)

# ----------------------------------------------------------------------------
# Bench and one run
# ----------------------------------------------------------------------------
.PHONY: topbench topbench-run topbench-faults

topbench:
	@mkdir -p $(TOPBENCH_BUILD)/bench
	$(call verilator_bench,$(TOPBENCH_BUILD)/bench,rtl) > $(TOPBENCH_BUILD)/bench/build.log 2>&1 \
	    || { tail -20 $(TOPBENCH_BUILD)/bench/build.log; exit 1; }

topbench-run: topbench
	$(TOPBENCH_BUILD)/bench/bench $(TOPBENCH_RUN) +period_ns=$(TOPBENCH_PERIOD) | tee $(TOPBENCH_BUILD)/run.log
	@tail -n 20 $(TOPBENCH_BUILD)/run.log | grep -q '^BENCH PASS' || { echo "run did not pass"; exit 1; }

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# Each case patches a copy of the RTL. The run named in the patch must then
# end with BENCH FAIL and the words the patch names, so this target fails if
# a patch does not apply, a build breaks, or the run passes or fails for
# another reason.
topbench-faults:
	@test -n "$(TOPBENCH_FAULTS)" || { echo "no case in tests/cases/topbench_faults"; exit 1; }
	@for case in $(TOPBENCH_FAULTS); do \
	    name=$$(basename $$case .patch); \
	    folder=$(TOPBENCH_BUILD)/faults/$$name; \
	    run=$$(sed -n 's/^# run: //p' $$case); \
	    says=$$(sed -n 's/^# says: //p' $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp -r rtl $$folder/rtl; \
	    patch -s -p1 -d $$folder < $$case || { echo "$$name: patch does not apply"; exit 1; }; \
	    echo "$$name: building"; \
	    $(call verilator_bench,$$folder/obj,$$folder/rtl) > $$folder/build.log 2>&1 \
	        || { tail -20 $$folder/build.log; echo "$$name: build failed"; exit 1; }; \
	    timeout 120 $$folder/obj/bench $$run +period_ns=$(TOPBENCH_PERIOD) > $$folder/run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$folder/run.log | tail -1); \
	    case "$$verdict" in \
	        "BENCH FAIL"*"$$says"*) echo "$$name: $$verdict";; \
	        *) echo "$$name: expected BENCH FAIL with '$$says' from $$run, got '$$verdict'"; exit 1;; \
	    esac; \
	done

# ----------------------------------------------------------------------------
# Four-state start
# ----------------------------------------------------------------------------
# Every run of tb/runs.txt in the simulator's four states, once for each
# power-up value of the clock divider, from the harness that gives the
# divider and its phase clear that value and leaves every other flop and
# memory unknown. The bench fails a run on any unknown control output from
# the cycle in which the power-up reset has reached every flop. A run passes
# only if the simulator ends normally and its last verdict is BENCH PASS, so
# a time-out or a run that stops early fails too.
TOPBENCH_FOUR_STATE         := $(TOPBENCH_BUILD)/four_state
TOPBENCH_FOUR_STATE_TOP     := splicer_four_state_tb
TOPBENCH_FOUR_STATE_CASES   := $(wildcard tests/cases/topbench_four_state/*.patch)
TOPBENCH_DIVIDER_STARTS     := 0 1
TOPBENCH_FOUR_STATE_SECONDS := 300

# four_state_list(file, root) writes the file list, with the design and
# bench files read from the copy at root. The harness comes first, since its
# time unit then holds for the files without one.
four_state_list = { echo $(2)/tb/$(TOPBENCH_FOUR_STATE_TOP).sv; ls $(2)/rtl/models/*.sv; \
    $(PYTHON) scripts/design_files.py design.json | sed "s|^|$(2)/|"; \
    $(PYTHON) scripts/design_files.py design.json --bench | sed "s|^|$(2)/|"; \
    echo "-v $(TOPBENCH_CELLS)"; } > $(1)

# four_state_run(file list, plusargs, log) runs one bench run and sets status
# and verdict after it. Its input is closed, since the runs loop reads the
# run list on its own input.
four_state_run = timeout $(TOPBENCH_FOUR_STATE_SECONDS) \
    $(subst {files},$(1),$(subst {top},$(TOPBENCH_FOUR_STATE_TOP),$(SIM_FOUR_STATE))) \
    $(2) +period_ns=$(TOPBENCH_PERIOD) < /dev/null > $(3) 2>&1; \
    status=$$?; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1)

.PHONY: topbench-four-state topbench-four-state-runs topbench-four-state-faults

topbench-four-state: topbench-four-state-runs topbench-four-state-faults

topbench-four-state-runs:
	@rm -rf $(TOPBENCH_FOUR_STATE)/runs && mkdir -p $(TOPBENCH_FOUR_STATE)/runs
	@$(call four_state_list,$(TOPBENCH_FOUR_STATE)/runs/files.f,$(CURDIR))
	@test -s tb/runs.txt || { echo "no run in tb/runs.txt"; exit 1; }
	@passed=0; failed=0; \
	while read -r run; do \
	    test -n "$$run" || continue; \
	    name=$$(echo "$$run" | sed 's/^+test=//; s/ .*//'); \
	    for start in $(TOPBENCH_DIVIDER_STARTS); do \
	        log=$(TOPBENCH_FOUR_STATE)/runs/$$name.divider$$start.log; \
	        $(call four_state_run,$(TOPBENCH_FOUR_STATE)/runs/files.f,$$run +divider_start=$$start,$$log); \
	        if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); \
	            echo "$$name, divider $$start: $$verdict, $$(sed -n 's/^FIGURE cycles //p' $$log) cycles"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "$$name, divider $$start: exit $$status, '$$verdict', see $$log"; \
	            grep -m 3 '^ERROR' $$log; \
	        fi; \
	    done; \
	done < tb/runs.txt; \
	echo "four-state start: $$passed runs passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Each case patches a copy of the RTL and the bench. Its run, with the
# divider started at 0, must then end with BENCH FAIL and the words the case
# names, so this target fails if a patch does not apply, or if the run passes
# or fails for another reason.
topbench-four-state-faults:
	@test -n "$(TOPBENCH_FOUR_STATE_CASES)" || { echo "no case in tests/cases/topbench_four_state"; exit 1; }
	@for case in $(TOPBENCH_FOUR_STATE_CASES); do \
	    name=$$(basename $$case .patch); \
	    folder=$(TOPBENCH_FOUR_STATE)/faults/$$name; \
	    run=$$(sed -n 's/^# run: //p' $$case); \
	    says=$$(sed -n 's/^# says: //p' $$case); \
	    test -n "$$run" -a -n "$$says" || { echo "$$name: no run or words"; exit 1; }; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp -r rtl tb $$folder/; \
	    patch -s -p1 -d $$folder < $$case || { echo "$$name: patch does not apply"; exit 1; }; \
	    $(call four_state_list,$$folder/files.f,$$(realpath $$folder)); \
	    $(call four_state_run,$$folder/files.f,$$run +divider_start=0,$$folder/run.log); \
	    case "$$verdict" in \
	        "BENCH FAIL"*"$$says"*) echo "$$name: $$verdict";; \
	        *) echo "$$name: expected BENCH FAIL with '$$says' from $$run, got exit $$status and '$$verdict'"; exit 1;; \
	    esac; \
	done
