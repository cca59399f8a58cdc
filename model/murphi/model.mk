# ============================================================================
# model.mk : Murphi models of the store protocol and crossbar
# ============================================================================

MURPHI_SRC   := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CPP   := cpp -x c -P -undef -nostdinc
MURPHI_CC    := gcc -std=c11 -O2 -mcx16
MURPHI_RUMUR := rumur --threads 4 --deadlock-detection stuck
MURPHI_LIMIT := 300

# Models that must pass, then variants with one rule broken that must fail.
# store_rows4 puts the window of a lost input above the window of the
# modelled input, and store_stale deadlocks there because the last tag is
# not moved on in the rows of the lost input.
MURPHI_PASS := crossbar store_rows3 store_rows4_paced store_rows4
MURPHI_FAIL := crossbar_hold crossbar_pop crossbar_skew store_index store_noclear store_nodrain store_stale

# Preprocess, generate and compile one variant: name, model, defines
define murphi_variant
$(MURPHI_BUILD)/$(1).m: $(MURPHI_SRC)/$(2).m $(MURPHI_SRC)/model.mk | murphi-tools
	@mkdir -p $(MURPHI_BUILD)
	$(MURPHI_CPP) $(3) $$< > $$@

$(MURPHI_BUILD)/$(1): $(MURPHI_BUILD)/$(1).m
	$(MURPHI_RUMUR) --output $$@.c $$<
	$(MURPHI_CC) $$@.c -o $$@ -lpthread
endef

$(eval $(call murphi_variant,crossbar,crossbar,))
$(eval $(call murphi_variant,store_rows3,store,-DROWS=3 -DPAYLOAD=2))
$(eval $(call murphi_variant,store_rows4_paced,store,-DROWS=4 -DPAYLOAD=1 -DNO_LOST_ROWS))
$(eval $(call murphi_variant,store_rows4,store,-DROWS=4 -DPAYLOAD=1))
$(eval $(call murphi_variant,crossbar_hold,crossbar,-DFAULT_HOLD))
$(eval $(call murphi_variant,crossbar_pop,crossbar,-DFAULT_SAME_CYCLE_POP))
$(eval $(call murphi_variant,crossbar_skew,crossbar,-DEXTRA=2))
$(eval $(call murphi_variant,store_index,store,-DROWS=3 -DPAYLOAD=1 -DFAULT_INDEX_RULE))
$(eval $(call murphi_variant,store_noclear,store,-DROWS=3 -DPAYLOAD=1 -DFAULT_NO_CLEAR))
$(eval $(call murphi_variant,store_nodrain,store,-DROWS=3 -DPAYLOAD=1 -DFAULT_NO_DRAIN))
$(eval $(call murphi_variant,store_stale,store,-DROWS=4 -DPAYLOAD=1 -DFAULT_STALE_TAG))

# Every run leaves a result line, so that one failure does not hide the
# others. A time-out or a crash counts as a failure of a pass run, and a
# fault run must stop on an error found by the checker.
$(MURPHI_PASS:%=$(MURPHI_BUILD)/%.result): $(MURPHI_BUILD)/%.result: $(MURPHI_BUILD)/%
	@start=$$(date +%s); timeout $(MURPHI_LIMIT) $< > $<.log; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states="$$(grep -E '^\s*[0-9]+ states' $<.log | tr -s ' \t' ' ')"; \
	if [ $$status -eq 0 ] && grep -q "No error found" $<.log; then \
	    echo "pass $$states (wall $$seconds s)" > $@; \
	else \
	    echo "FAIL exit $$status, $$(grep -A2 'error trace for' $<.log | tail -1 | tr -s ' \t' ' ') $$states" > $@; \
	fi

$(MURPHI_FAIL:%=$(MURPHI_BUILD)/%.result): $(MURPHI_BUILD)/%.result: $(MURPHI_BUILD)/%
	@timeout $(MURPHI_LIMIT) $< > $<.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "error(s) found" $<.log; then \
	    echo "fails as it must:$$(grep -A2 'error trace for' $<.log | tail -1 | tr -s ' \t' ' ')" > $@; \
	else \
	    echo "FAIL exit $$status, no error found in a fault variant" > $@; \
	fi

.PHONY: model murphi-tools
murphi-tools:
	@command -v rumur > /dev/null || { echo "rumur is missing (Debian package rumur)"; exit 1; }

model: $(MURPHI_PASS:%=$(MURPHI_BUILD)/%.result) $(MURPHI_FAIL:%=$(MURPHI_BUILD)/%.result)
	@for f in $^; do printf '%-20s %s\n' $$(basename $$f .result) "$$(cat $$f)"; done
	@! grep -l "^FAIL" $^
