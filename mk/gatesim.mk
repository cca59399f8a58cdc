# ============================================================================
# gatesim.mk : scan shift and four-state reset simulations
# ============================================================================

include tools/sim.mk

SIMCHECK := $(BUILD)/simcheck

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The targets read the netlists as the layout flow left them and never start
# the flow, so a missing netlist or chain list fails the check. chip is the
# top's netlist with the encoder and decoder netlists in place of its boxes.
SCAN_STAGE  ?= final
SCAN_LEVELS := encoder decoder splicer chip

.PHONY: $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-all scan-shift-bad

scan_shift = $(PYTHON) scripts/scan_shift.py $(1) --stage $(SCAN_STAGE) --build $(BUILD) \
    --simulator '$(SIM_FOUR_STATE)'

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	$(call scan_shift,$*) --out $(SIMCHECK)/scan/$*_$(SCAN_STAGE)

scan-shift-all: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Each recipe breaks a copy of a netlist. The check must then fail on exactly
# the chains the recipe broke, and this target fails if it passes or fails
# for another reason.
SCAN_BAD_CASES := $(wildcard tests/cases/scan_broken/*.recipe)

scan-shift-bad:
	@test -n "$(SCAN_BAD_CASES)" || { echo "no recipe in tests/cases/scan_broken"; exit 1; }
	@for recipe in $(SCAN_BAD_CASES); do \
	    case=$(SIMCHECK)/scan_bad/$$(basename $$recipe .recipe); \
	    $(PYTHON) scripts/scan_break.py $$recipe --stage $(SCAN_STAGE) --build $(BUILD) --out $$case || exit 1; \
	    level=$$(sed -n 's/^level //p' $$case/broken.txt); \
	    broken=$$(sed -n 's/^chains //p' $$case/broken.txt); \
	    $(call scan_shift,$$level) --netlist $$level=$$case/$$level.v --out $$case/check > $$case/check.txt; \
	    status=$$?; \
	    failed=$$(awk '$$NF == "FAIL" {print $$2}' $$case/check/report.txt 2>/dev/null | xargs); \
	    if [ $$status -ne 1 ] || [ "$$failed" != "$$broken" ]; then \
	        cat $$case/check.txt; \
	        echo "$$recipe: expected a failure of chains $$broken, got exit $$status and chains '$$failed'"; \
	        exit 1; \
	    fi; \
	    echo "$$recipe: chains $$failed of $$level fail, as the recipe broke them"; \
	done

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# Each level's RTL with the SRAM models from an all-X start through its reset.
# The control outputs checked are listed by level in scripts/reset_x.py.
RESET_LEVELS := encoder decoder splicer

.PHONY: $(addprefix reset-x-,$(RESET_LEVELS)) reset-x-all reset-x-bad

reset_x = $(PYTHON) scripts/reset_x.py $(1) --simulator '$(SIM_FOUR_STATE)'

$(addprefix reset-x-,$(RESET_LEVELS)): reset-x-%:
	$(call reset_x,$*) --out $(SIMCHECK)/reset/$*

reset-x-all: $(addprefix reset-x-,$(RESET_LEVELS))

# The same runs on a partition's netlist. The top's run reads signals inside
# its RTL hierarchy and has no netlist form.
RESET_STAGE ?= final

.PHONY: $(addprefix reset-x-gate-,$(PARTITIONS))

$(addprefix reset-x-gate-,$(PARTITIONS)): reset-x-gate-%:
	$(call reset_x,$*) --stage $(RESET_STAGE) --build $(BUILD) --out $(SIMCHECK)/reset_gate/$*_$(RESET_STAGE)

# Each case patches a copy of one RTL file. The check must then fail with
# the finding that the case's .expect file names, and the target fails if a
# patch does not apply, or if the check passes or fails for another reason.
RESET_BAD_CASES := $(wildcard tests/cases/reset_x/*.patch)

reset-x-bad:
	@test -n "$(RESET_BAD_CASES)" || { echo "no patch in tests/cases/reset_x"; exit 1; }
	@for patch in $(RESET_BAD_CASES); do \
	    case=$(SIMCHECK)/reset_bad/$$(basename $$patch .patch); \
	    level=$$(sed -n 's/^level *//p' $${patch%.patch}.expect); \
	    finding=$$(sed -n 's/^finding *//p' $${patch%.patch}.expect); \
	    source=$$(sed -n 's|^+++ b/||p' $$patch); \
	    test -n "$$level" -a -n "$$finding" -a -n "$$source" || { echo "$$patch: no level, finding or file"; exit 1; }; \
	    rm -rf $$case && mkdir -p $$case; \
	    cp $$source $$case/ && patch -s $$case/$$(basename $$source) $$patch || { echo "$$patch does not apply"; exit 1; }; \
	    $(call reset_x,$$level) --replace $$source=$$case/$$(basename $$source) --out $$case/check > $$case/check.txt; \
	    status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q -F "$$finding" $$case/check/report.txt; then \
	        cat $$case/check.txt; \
	        echo "$$patch: expected a finding '$$finding', got exit $$status"; \
	        exit 1; \
	    fi; \
	    grep -F "$$finding" $$case/check/report.txt | head -2; \
	    echo "$$patch: the check of $$level fails as it must"; \
	done
