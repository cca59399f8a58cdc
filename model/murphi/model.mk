# ============================================================================
# model.mk : Murphi models of the store protocol and crossbar
# ============================================================================

MURPHI_SRC   := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CPP   := cpp -x c -P -undef -nostdinc
MURPHI_CC    := gcc -std=c11 -O2 -mcx16
MURPHI_RUMUR := rumur --threads 4 --deadlock-detection stuck
MURPHI_LIMIT := 300

# Models that must pass, then variants with one rule broken that must fail
MURPHI_PASS := crossbar store_rows2 store_rows3
MURPHI_FAIL := crossbar_hold crossbar_pop crossbar_skew store_index store_noclear store_nodrain

# Preprocess, generate and compile one variant: name, model, defines
define murphi_variant
$(MURPHI_BUILD)/$(1).m: $(MURPHI_SRC)/$(2).m | murphi-tools
	@mkdir -p $(MURPHI_BUILD)
	$(MURPHI_CPP) $(3) $$< > $$@

$(MURPHI_BUILD)/$(1): $(MURPHI_BUILD)/$(1).m
	$(MURPHI_RUMUR) --output $$@.c $$<
	$(MURPHI_CC) $$@.c -o $$@ -lpthread
endef

$(eval $(call murphi_variant,crossbar,crossbar,))
$(eval $(call murphi_variant,store_rows2,store,-DROWS=2 -DPAYLOAD=2))
$(eval $(call murphi_variant,store_rows3,store,-DROWS=3 -DPAYLOAD=1))
$(eval $(call murphi_variant,crossbar_hold,crossbar,-DFAULT_HOLD))
$(eval $(call murphi_variant,crossbar_pop,crossbar,-DFAULT_SAME_CYCLE_POP))
$(eval $(call murphi_variant,crossbar_skew,crossbar,-DEXTRA=2))
$(eval $(call murphi_variant,store_index,store,-DFAULT_INDEX_RULE))
$(eval $(call murphi_variant,store_noclear,store,-DFAULT_NO_CLEAR -DROWS=3))
$(eval $(call murphi_variant,store_nodrain,store,-DFAULT_NO_DRAIN))

# A time-out or a crash fails the pass runs as well as the fault runs
$(MURPHI_PASS:%=$(MURPHI_BUILD)/%.pass): $(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%
	timeout $(MURPHI_LIMIT) $< > $<.log || { tail -40 $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep "states, " $<.log > $@

$(MURPHI_FAIL:%=$(MURPHI_BUILD)/%.fail): $(MURPHI_BUILD)/%.fail: $(MURPHI_BUILD)/%
	timeout $(MURPHI_LIMIT) $< > $<.log; test $$? -eq 1
	grep -q "error(s) found" $<.log
	grep -E "failed|violated" $<.log > $@

.PHONY: model murphi-tools
murphi-tools:
	@command -v rumur > /dev/null || { echo "rumur is missing (Debian package rumur)"; exit 1; }

model: $(MURPHI_PASS:%=$(MURPHI_BUILD)/%.pass) $(MURPHI_FAIL:%=$(MURPHI_BUILD)/%.fail)
	@for f in $^; do printf '%-40s %s\n' $$(basename $$f) "$$(tr -s ' \t' ' ' < $$f)"; done
