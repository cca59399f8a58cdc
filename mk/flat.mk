# ============================================================================
# flat.mk : flat timing across the hierarchy, clock insertion and skew
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed final stage of each level gives final.v and final.spef. For
# any earlier stage a stand-in is written from that stage's database, with
# parasitics estimated on a global route.
FLAT_STAGE   ?= final
FLAT_STANDIN := $(BUILD)/flat/standin
FLAT_DIR     ?= $(if $(filter final,$(FLAT_STAGE)),$(BUILD),$(FLAT_STANDIN))
FLAT_RUN     ?= $(BUILD)/flat/$(FLAT_STAGE)
FLAT_PENDING ?= signoff/pending

# Stages before the clock tree are timed with the ideal port budgets.
FLAT_TREE    ?= $(if $(filter floorplan scan power place,$(FLAT_STAGE)),0,1)

FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Two sessions side by side, one thread each. A functional session of the
# final layouts took 14 minutes and 14 GB.
FLAT_JOBS    ?= 2
FLAT_MINUTES ?= 30

# ----------------------------------------------------------------------------
# Stand-ins
# ----------------------------------------------------------------------------
# A stand-in is written again when its stage's database is newer. The
# database is never a prerequisite, so that these targets never start the
# layout flow.
.PHONY: flat-standins

flat-standins:
	@for level in $(LEVELS); do \
	    odb=$(BUILD)/$$level/$(FLAT_STAGE).odb; out=$(FLAT_STANDIN)/$$level; \
	    test -f $$odb || { echo "no $$odb for a stand-in"; exit 1; }; \
	    if [ $$odb -nt $$out/$(FLAT_STAGE).spef ] || [ flow/flat_timing.tcl -nt $$out/$(FLAT_STAGE).spef ]; then \
	        echo "stand-in of $$level from $$odb"; mkdir -p $$out; \
	        FLAT_TASK=standin FLAT_STAGE=$(FLAT_STAGE) LEVEL=$$level BUILD_DIR=$(BUILD) \
	            PLATFORM_DIR=$(ASAP7_DIR) THREADS=$(FLAT_JOBS) \
	            FLAT_NETLIST=$$out/$(FLAT_STAGE).v FLAT_SPEF=$$out/$(FLAT_STAGE).spef \
	            $(PNR_TOOL) -exit flow/flat_timing.tcl > $$out/standin.log 2>&1 \
	            || { tail -20 $$out/standin.log; rm -f $$out/$(FLAT_STAGE).spef; exit 1; }; \
	    fi; \
	done

flat_inputs = $(if $(filter $(FLAT_STANDIN),$(FLAT_DIR)),flat-standins)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One mode at one corner per session. A session that fails or runs out of
# time leaves its exit code for the verdict, which then fails, so that the
# other sessions still run and report.
#
# The sessions run in OpenSTA, the timer of sign-off, on one thread. The
# router's hierarchical session timed the full adders' CI to SN arc on its
# own, 24 ps slower than the CI to CON to SN arcs that OpenSTA times, and
# read the top's worst setup path at -12.5 ps where OpenSTA reads +11.7 ps.
FLAT_STA     ?= sta

flat_session = mkdir -p $(2) && rm -f $(2)/* && \
    FLAT_TASK=time FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
    FLAT_SDC=$(3) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT_DIR) FLAT_REPORTS=$(2) \
    FLAT_TREE=$(FLAT_TREE) PLATFORM_DIR=$(ASAP7_DIR) \
    /usr/bin/time -f '%e %M' -o $(2)/time.txt \
    timeout $(FLAT_MINUTES)m $(FLAT_STA) -no_init -no_splash -exit flow/flat_timing.tcl > $(2)/session.log 2>&1; \
    echo $$? > $(2)/exit_code

.PHONY: flat-sessions $(addprefix flat-session-,$(FLAT_SESSIONS))

flat-sessions: $(addprefix flat-session-,$(FLAT_SESSIONS))

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%: $(flat_inputs)
	@echo "flat timing $* of $(FLAT_STAGE), reports in $(FLAT_RUN)/$*"
	@$(call flat_session,$*,$(FLAT_RUN)/$*,constraints/splicer_$(word 1,$(subst _, ,$*)).sdc)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
.PHONY: flat-timing clock-tree flat-bad

flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-sessions
	$(PYTHON) scripts/flat_report.py $(FLAT_RUN) --sessions $(FLAT_SESSIONS) \
	    --pending $(FLAT_PENDING) --stage $(FLAT_STAGE)

clock-tree:
	$(PYTHON) scripts/flat_report.py $(FLAT_RUN) --sessions $(FLAT_SESSIONS) \
	    --pending $(FLAT_PENDING) --stage $(FLAT_STAGE) --only clock

# Shows the verdict failing on a clock far faster than the design and a
# clock-path slew limit that no tree meets. The verdict must fail, and for
# exactly those two reasons.
FLAT_BAD := $(BUILD)/flat/bad

flat-bad: $(flat_inputs)
	@$(call flat_session,func_slow,$(FLAT_BAD)/func_slow,tests/cases/flat_bad/splicer_func.sdc)
	@! $(PYTHON) scripts/flat_report.py $(FLAT_BAD) --sessions func_slow \
	    --pending tests/cases/flat_bad/pending --stage $(FLAT_STAGE) > $(FLAT_BAD)/verdict.txt
	@cat $(FLAT_BAD)/verdict.txt
	@grep -q '^FAIL flat/setup/func/slow ' $(FLAT_BAD)/verdict.txt
	@grep -q '^FAIL flat/slew/func/slow ' $(FLAT_BAD)/verdict.txt

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# The port arrivals of the functional sessions at both corners, against the
# functional budgets of the partitions' sign-off configurations. A budget/
# row of the pending list may list a miss.
.PHONY: port-budgets port-budgets-bad

PARTITION_CONFIGS := $(foreach level,$(PARTITIONS),signoff/$(level).toml)

port-budgets:
	$(PYTHON) scripts/port_budgets.py $(FLAT_RUN) --check $(PARTITION_CONFIGS) --pending $(FLAT_PENDING) \
	    > $(FLAT_RUN)/budgets.txt || { cat $(FLAT_RUN)/budgets.txt; exit 1; }
	@sed -n '/^$$/,$$p' $(FLAT_RUN)/budgets.txt

# Shows the budget check failing on arrivals that miss an input minimum, an
# input maximum and an output minimum, for exactly those three reasons.
BUDGETS_BAD := tests/cases/budgets_bad

port-budgets-bad:
	@mkdir -p $(BUILD)/flat
	@! $(PYTHON) scripts/port_budgets.py $(BUDGETS_BAD) --check $(PARTITION_CONFIGS) \
	    --pending $(BUDGETS_BAD)/pending > $(BUILD)/flat/budgets_bad.txt
	@cat $(BUILD)/flat/budgets_bad.txt
	@test $$(grep -c '^FAIL ' $(BUILD)/flat/budgets_bad.txt) -eq 3
	@grep -q '^FAIL budget/decoder/rd_ret_data/minimum ' $(BUILD)/flat/budgets_bad.txt
	@grep -q '^FAIL budget/encoder/vin0_sof/maximum ' $(BUILD)/flat/budgets_bad.txt
	@grep -q '^FAIL budget/decoder/sts_retries/minimum ' $(BUILD)/flat/budgets_bad.txt
