# ============================================================================
# targets.mk : SLVT share, IR-drop shares and floorplan of layouts
# ============================================================================

TARGETS_STAGE ?= final
TARGETS_IR    ?= no
TARGETS_BUILD := $(BUILD)/targets
TARGETS_BAD   := tests/cases/targets_bad

targets_def = $(BUILD)/$(1)/$(TARGETS_STAGE).def
$(foreach level,$(LEVELS),$(eval TARGETS_REPORT_$(level) ?= $(BUILD)/signoff/$(level)/report.json))

# The top's run also covers the whole chip, so it reads the partitions'
# layouts at the same stage and their reports beside its own.
targets_partitions_splicer := $(PARTITIONS)
targets_reports_encoder    := encoder
targets_reports_decoder    := decoder
targets_reports_splicer    := splicer $(PARTITIONS)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
.PHONY: targets $(addprefix targets-,$(LEVELS))

targets: $(addprefix targets-,$(LEVELS))

$(addprefix targets-,$(LEVELS)): targets-%:
	@mkdir -p $(TARGETS_BUILD)
	@set -o pipefail; status=0; \
	$(PYTHON) scripts/check_targets.py --pending signoff/pending slvt $* $(call targets_def,$*) --lef $(SYNTH_LEFS) \
	    $(foreach block,$(targets_partitions_$*),--partition $(block)=$(call targets_def,$(block))) \
	    | tee $(TARGETS_BUILD)/$*_slvt.txt || status=1; \
	$(MAKE) --no-print-directory floorplan-$* PLACED_DEF_$*=$(call targets_def,$*) \
	    | tee $(TARGETS_BUILD)/$*_floorplan.txt || status=1; \
	if [ "$(TARGETS_IR)" = yes ]; then \
	    $(PYTHON) scripts/check_targets.py --pending signoff/pending ir \
	        $(foreach level,$(targets_reports_$*),--report $(level)=$(TARGETS_REPORT_$(level))) \
	        | tee $(TARGETS_BUILD)/$*_ir.txt || status=1; \
	else \
	    echo "IR-drop shares of $* not asked for (TARGETS_IR=yes)"; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Passes only when every check below fails, and fails on the items named.
targets_failed = grep -q '^FAIL  $(2) ' $(TARGETS_BUILD)/$(1) || { echo "$(1): $(2) did not fail"; exit 1; }

.PHONY: targets-bad
targets-bad:
	@mkdir -p $(TARGETS_BUILD)

	! $(PYTHON) scripts/check_targets.py slvt splicer $(TARGETS_BAD)/top.def --lef $(SYNTH_LEFS) \
	    --partition encoder=$(TARGETS_BAD)/encoder.def --partition decoder=$(TARGETS_BAD)/decoder.def \
	    > $(TARGETS_BUILD)/bad_slvt.txt
	@cat $(TARGETS_BUILD)/bad_slvt.txt
	@$(call targets_failed,bad_slvt.txt,targets/decoder/slvt)
	@$(call targets_failed,bad_slvt.txt,targets/chip/slvt)

	! $(PYTHON) scripts/check_targets.py ir --report splicer=$(TARGETS_BAD)/report_splicer.json \
	    --report encoder=$(TARGETS_BAD)/report_encoder.json --report decoder=$(TARGETS_BAD)/report_decoder.json \
	    > $(TARGETS_BUILD)/bad_ir.txt
	@cat $(TARGETS_BUILD)/bad_ir.txt
	@$(call targets_failed,bad_ir.txt,targets/splicer/ir/VSS)
	@$(call targets_failed,bad_ir.txt,targets/decoder/ir/VDD)
	@$(call targets_failed,bad_ir.txt,targets/chip/ir/VSS)

	! $(PYTHON) scripts/check_targets.py ir --report encoder=$(TARGETS_BAD)/report_encoder_open.json \
	    --report decoder=$(TARGETS_BAD)/no_report.json > $(TARGETS_BUILD)/bad_ir_missing.txt
	@cat $(TARGETS_BUILD)/bad_ir_missing.txt
	@$(call targets_failed,bad_ir_missing.txt,targets/encoder/ir/VSS)
	@$(call targets_failed,bad_ir_missing.txt,targets/decoder/ir/report)
