# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against the RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
EQUIV_STAGE   ?= final
EQUIV_THREADS ?= 2
EQUIV_BUDGET  ?= 900

# Macros are Liberty cells and the partitions are boxes at the top, so all
# of them are compared at their pins.
EQUIV_LIBS    := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# The top's clk_axi is made inside by the divider, so clk is its only clock
# input. Several clocks need the control rule off.
EQUIV_CLOCKS_encoder       := clk
EQUIV_CLOCKS_decoder       := clk
EQUIV_CLOCKS_splicer       := clk
EQUIV_CONTROL_RULE_encoder := on
EQUIV_CONTROL_RULE_decoder := on
EQUIV_CONTROL_RULE_splicer := off

equiv_env = BUILD_DIR=$(BUILD) PYTHON=$(PYTHON) DESIGN_JSON=$(call design_json,$(1)) \
    EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_BOXES="$(SYNTH_BOXES_$(1))" \
    EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" EQUIV_CONTROL_RULE=$(EQUIV_CONTROL_RULE_$(1)) \
    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
.PHONY: equiv $(addprefix equiv-,$(LEVELS))

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%:
	$(call equiv_env,$*) bash tools/equiv/prove.sh $* $(BUILD)/$*/$(EQUIV_STAGE).v $*

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A level's netlist (the encoder's unless EQUIV_BAD_LEVEL names another) with
# two inputs of one gate swapped must be found not equivalent (exit 1). A
# pass, an undecided run or a run that cannot start fails this target.
EQUIV_BAD_LEVEL ?= encoder
EQUIV_BAD_NET   := $(BUILD)/equiv/bad_input/$(EQUIV_BAD_LEVEL).v

.PHONY: equiv-bad
equiv-bad:
	mkdir -p $(dir $(EQUIV_BAD_NET))
	$(PYTHON) tests/cases/equiv_bad/swap_pins.py $(BUILD)/$(EQUIV_BAD_LEVEL)/$(EQUIV_STAGE).v $(EQUIV_BAD_NET)
	$(call equiv_env,$(EQUIV_BAD_LEVEL)) bash tools/equiv/prove.sh $(EQUIV_BAD_LEVEL) $(EQUIV_BAD_NET) bad; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "equiv-bad: the edited netlist was found not equivalent, as it must be"; \
	else \
	    echo "equiv-bad: expected exit 1 (not equivalent), got $$status"; \
	    exit 1; \
	fi
