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
