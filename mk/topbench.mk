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
