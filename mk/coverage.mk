# ============================================================================
# coverage.mk : line and branch coverage of every level's bench
# ============================================================================

COVERAGE      := $(BUILD)/coverage
COVERAGE_JOBS ?= 3
COVERAGE_BAD  := tests/cases/coverage_low

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level is judged on its own RTL. The top's bench also runs the
# partitions' RTL, which is measured there but judged with its own bench.
coverage_judge_encoder := rtl/encoder rtl/common
coverage_judge_decoder := rtl/decoder rtl/common
coverage_judge_splicer := rtl/top rtl/common

coverage_groups_splicer := encoder=rtl/encoder decoder=rtl/decoder

# The clock divider's scan select is a kit cell, so the top needs its model
coverage_models_encoder := rtl/models/fakeram7_64x256.sv
coverage_models_decoder := rtl/models/fakeram7_64x256.sv
coverage_models_splicer := rtl/models/fakeram7_256x256.sv rtl/models/fakeram7_128x64.sv \
    rtl/models/fakeram7_64x256.sv $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: coverage $(addprefix coverage-,$(LEVELS)) coverage-bad

$(addprefix coverage-,$(LEVELS)): coverage-%:
	$(PYTHON) scripts/coverage.py $* --design $(call design_json,$*) --out $(COVERAGE)/$* \
	    --judge $(coverage_judge_$*) $(addprefix --group ,$(coverage_groups_$*)) \
	    --exclude tb/coverage/$*.txt $(addprefix --extra ,$(coverage_models_$*)) --jobs $(COVERAGE_JOBS)

# Every level runs, so that one report shows them all
coverage:
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory coverage-$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Passes only when the check fails on every case, for the reason named.
coverage_failed = grep -qF '$(2)' $(COVERAGE)/bad/$(1).txt || { echo "$(1): no line '$(2)'"; exit 1; }

coverage-bad:
	@mkdir -p $(COVERAGE)/bad

	! $(PYTHON) scripts/coverage.py coverage_low --design $(COVERAGE_BAD)/design.json --judge $(COVERAGE_BAD) \
	    --exclude $(COVERAGE_BAD)/exclude.txt --out $(COVERAGE)/bad/low > $(COVERAGE)/bad/low.txt
	@cat $(COVERAGE)/bad/low.txt
	@$(call coverage_failed,low,FAIL  coverage_low: lines at 83.3%, below 90%)
	@$(call coverage_failed,low,FAIL  coverage_low: branches at 85.7%, below 90%)

	! $(PYTHON) scripts/coverage.py coverage_low --data $(COVERAGE)/bad/low/merged.dat --judge $(COVERAGE_BAD) \
	    --exclude $(COVERAGE_BAD)/stale.txt --out $(COVERAGE)/bad/stale > $(COVERAGE)/bad/stale.txt
	@cat $(COVERAGE)/bad/stale.txt
	@$(call coverage_failed,stale,stale.txt:5: the exclusion matches no coverage point)
	@$(call coverage_failed,stale,stale.txt:6: the excluded point)

	! $(PYTHON) scripts/coverage.py coverage_low --data $(COVERAGE_BAD)/truncated.dat --judge $(COVERAGE_BAD) \
	    --exclude $(COVERAGE_BAD)/exclude.txt --out $(COVERAGE)/bad/truncated > $(COVERAGE)/bad/truncated.txt
	@cat $(COVERAGE)/bad/truncated.txt
	@$(call coverage_failed,truncated,truncated.dat:5: line not understood)

	! $(PYTHON) scripts/coverage.py coverage_low --data $(COVERAGE_BAD)/zero.dat --judge $(COVERAGE_BAD) \
	    --exclude $(COVERAGE_BAD)/exclude.txt --out $(COVERAGE)/bad/zero > $(COVERAGE)/bad/zero.txt
	@cat $(COVERAGE)/bad/zero.txt
	@$(call coverage_failed,zero,zero.dat: every point has a zero count)

	! $(PYTHON) scripts/coverage.py coverage_low --data $(COVERAGE_BAD)/missing.dat --judge $(COVERAGE_BAD) \
	    --exclude $(COVERAGE_BAD)/exclude.txt --out $(COVERAGE)/bad/missing > $(COVERAGE)/bad/missing.txt
	@cat $(COVERAGE)/bad/missing.txt
	@$(call coverage_failed,missing,missing.dat: cannot be read)
