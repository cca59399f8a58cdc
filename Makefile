# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of the splicer
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

LEVELS     := encoder decoder splicer
PARTITIONS := encoder decoder
BUILD      := build

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Stages depend on a stamp of each source file that is rewritten only when the
# file's content changes, so a stage is redone for a new content and never for
# a new date alone.
content = $(patsubst %,$(BUILD)/content/%.sha256,$(1))

$(BUILD)/content/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $< > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE: ;

.PRECIOUS: $(BUILD)/content/%.sha256

include tools/tools.mk
-include flow/flow.mk
-include model/ref/vectors.mk
-include model/murphi/model.mk
-include $(wildcard mk/*.mk)

.DEFAULT_GOAL := synth
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
design_json = $(if $(filter splicer,$(1)),design.json,designs/$(1).json)

# The top is built with the partitions as black boxes, since they are
# hardened apart and come in as their own views.
SYNTH_BOXES_splicer := encoder decoder

SYNTH_RESETS_splicer := core_rst_n axi_rst_n
SYNTH_RESETS_encoder := rst_n
SYNTH_RESETS_decoder := rst_n

# Placed layouts, as the flow leaves them
$(foreach level,$(LEVELS),$(eval PLACED_DEF_$(level) ?= $(BUILD)/$(level)/place.def))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth $(addprefix synth-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v): $(BUILD)/%/synth.v: $$(call content,$$(call design_json,%) \
                    $$(shell $(PYTHON) scripts/design_files.py $$(call design_json,%)) \
                    constraints/%_func.sdc $(SYNTH_SCRIPT) tools/tools.mk)
	@mkdir -p $(@D)
	@echo "synthesis of $*, log in $(@D)/synth.log"
	@$(PYTHON) scripts/design_files.py $(call design_json,$*) > $(@D)/synth_files.f
	@$(call synth_command,$*,$(@D)/synth_files.f,constraints/$*_func.sdc,$(@D),$(SYNTH_RESETS_$*),$(SYNTH_BOXES_$*)) \
	    > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@$(call synth_constraint_warnings,$(@D))
	@$(PYTHON) scripts/cell_mix.py $@ --top $* --lef $(SYNTH_LEFS) | tee $(@D)/synth_mix.txt

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
.PHONY: lock validate design-lists

lock:
	signoff lock

validate:
	for config in $(foreach level,$(LEVELS),signoff/$(level).limits.toml signoff/$(level).toml); do \
	    signoff validate $$config || exit 1; \
	done

design-lists:
	$(PYTHON) scripts/check_design.py

# ----------------------------------------------------------------------------
# Function: design, bench and mutants
# ----------------------------------------------------------------------------
# Mutants run once every bench run passes at that level, so that survivors
# show as soon as there is a working bench to improve. An open bench is not
# enough, since mutants need every run to pass without a mutant.
.PHONY: $(addprefix function-,$(LEVELS))

# Runs with --only have folders of their own, since a run empties its folder
# and the whole run of a level keeps build/signoff/LEVEL.
bench_passed = $(PYTHON) -c 'import json, sys; \
    sys.exit(json.load(open("$(BUILD)/signoff-bench/$(1)/report.json"))["checks"]["bench"]["status"] != "pass")'

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff-bench/$*
	if $(call bench_passed,$*); then \
	    signoff run signoff/$*.toml --only mutants --out $(BUILD)/signoff-mutants/$*; \
	else \
	    echo "mutants of $* wait for a bench whose runs all pass"; \
	fi

# ----------------------------------------------------------------------------
# Placed layouts: constraints, taps, macros, supplies, floorplan targets
# ----------------------------------------------------------------------------
# These read the placed DEF as it stands and never start the flow, so a level
# that did not place fails here rather than placing a second time.
.PHONY: $(addprefix early-,$(LEVELS)) $(addprefix placed-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	test -f $(PLACED_DEF_$*) || { echo "no placed layout at $(PLACED_DEF_$*)"; exit 1; }
	signoff run signoff/$*.toml --early $(PLACED_DEF_$*) --out $(BUILD)/signoff-early/$*

$(addprefix placed-,$(LEVELS)): placed-%:
	test -f $(PLACED_DEF_$*) || { echo "no placed layout at $(PLACED_DEF_$*)"; exit 1; }
	signoff run signoff/$*.toml --only macros,grid -D layout=$(PLACED_DEF_$*) --out $(BUILD)/signoff-placed/$*

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $* $(PLACED_DEF_$*) --settings flow/settings/$*.tcl \
	    --lef $(SYNTH_LEFS) $(foreach block,$(if $(filter splicer,$*),$(PARTITIONS)),$(BUILD)/$(block)/$(block).lef) \
	    --pending signoff/pending

# Shows the floorplan check failing on a layout that breaks its rules
.PHONY: floorplan-bad
floorplan-bad:
	@! $(PYTHON) scripts/check_floorplan.py decoder tests/cases/floorplan_bad/place.def \
	    --settings tests/cases/floorplan_bad/settings.tcl --lef $(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Both partitions side by side
# ----------------------------------------------------------------------------
.PHONY: final-partitions
final-partitions:
	$(MAKE) --no-print-directory -j 2 $(addprefix final-,$(PARTITIONS))

# ----------------------------------------------------------------------------
# Routed layouts: slack, route faults and GDS
# ----------------------------------------------------------------------------
# These read the final stage's log and never start the flow.
.PHONY: $(addprefix layout-check-,$(LEVELS)) layout-bad

$(addprefix layout-check-,$(LEVELS)): layout-check-%:
	$(PYTHON) scripts/check_layout.py $* $(BUILD)/$*/final.log --gds $(BUILD)/$*/final.gds \
	    --pending signoff/pending

# Shows the layout check failing on a log with negative slack and faults
layout-bad:
	@! $(PYTHON) scripts/check_layout.py encoder tests/cases/layout_bad/final_stage.txt

# ----------------------------------------------------------------------------
# Supply sources of the top
# ----------------------------------------------------------------------------
# The bumps depend on the top's die, so the sources are written again, and
# committed, whenever the top's floorplan changes its size.
.PHONY: power-sources
power-sources: $(BUILD)/splicer/floorplan.def scripts/power_sources.py flow/bumps.tcl
	$(PYTHON) scripts/power_sources.py $< -o signoff/splicer.power.toml

# Static drop maps of the top's supplies, from the voltages that the top's
# whole sign-off run reports, worst point of each 5 um bin, red at 2%
IR_RUN ?= $(BUILD)/signoff/splicer

.PHONY: ir-map
ir-map:
	mkdir -p doc/images
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(BUILD)/splicer/final.def); \
	$(PYTHON) scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv --die $$die --scale 3 \
	    -o doc/images/splicer_ir_vdd.png && \
	$(PYTHON) scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv --ground --die $$die --scale 3 \
	    -o doc/images/splicer_ir_vss.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs whether or not the one before it failed. The top's bench
# comes last, since it takes longest to build. A step that fails
# counts as open, not failed, while the pending list holds a row ci/STEP with
# its reason, and such a row must go once its step passes. A step that runs
# past CI_STEP_MINUTES is stopped and fails.
CI_STEPS := lock validate design-lists vectors-check \
    $(addprefix function-,$(PARTITIONS)) decoder-lanes8 \
    synth \
    final-partitions final-splicer \
    $(addprefix layout-check-,$(LEVELS)) layout-bad \
    views-bad pin-order-bad \
    $(addprefix early-,$(LEVELS)) \
    $(addprefix placed-,$(LEVELS)) \
    $(addprefix floorplan-,$(LEVELS)) floorplan-bad \
    $(addprefix targets-,$(LEVELS)) targets-bad \
    scan-shift-all scan-shift-bad \
    reset-x-all reset-x-bad topbench-four-state \
    $(addprefix equiv-,$(LEVELS)) equiv-bad \
    coverage coverage-bad \
    flat-timing clock-tree flat-bad port-budgets port-budgets-bad \
    function-splicer

CI_STEP_MINUTES ?= 40

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; opened=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if timeout $(CI_STEP_MINUTES)m $(MAKE) --no-print-directory $$step; then \
	        if grep -q "^ci/$$step[[:space:]]" signoff/pending; then \
	            echo "the pending row ci/$$step covers nothing that fails; remove it"; \
	            failed=$$((failed + 1)); failures="$$failures $$step"; \
	        else \
	            passed=$$((passed + 1)); \
	        fi; \
	    elif grep -Eq "^ci/$$step([[:space:]]+[^[:space:]]+){3}" signoff/pending; then \
	        opened="$$opened $$step"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ -n "$$opened" ]; then echo "open (listed in signoff/pending):$$opened"; fi; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off (outside CI)
# ----------------------------------------------------------------------------
.PHONY: $(addprefix signoff-,$(LEVELS))

# The top's whole run is held to 8 cores.  With all 15 it ran drc, routing
# and power side by side, and its main process grew past 45 GB of the
# machine's 48 GB, where the kernel ended it.  At 8 cores it took 158 minutes,
# its main process peaked at 40.3 GB and the machine at 42.8 GB (run S07),
# so nothing large may run beside it.  The time and the peak resident size
# of the largest process are written beside each run.
SIGNOFF_CORES_splicer := 8

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@mkdir -p $(BUILD)
	/usr/bin/time -f '%e s, peak %M KB' -o $(BUILD)/signoff-$*.time \
	    signoff run signoff/$*.toml $(if $(SIGNOFF_CORES_$*),-j $(SIGNOFF_CORES_$*))

# Every level from the sources to GDS, the whole sign-off of each level one
# after the other, since each takes most of the memory, and the project's
# own checks.  Every part runs, and the target fails if any part failed.
SIGNOFF_OWN := $(addprefix layout-check-,$(LEVELS)) targets scan-shift-all reset-x-all \
    $(addprefix equiv-,$(LEVELS)) coverage flat-timing clock-tree port-budgets

.PHONY: signoff
signoff: final-all
	@failed=""; \
	for step in $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_OWN); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step TARGETS_IR=yes || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
.PHONY: clean-synth
clean-synth:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth* $(BUILD)/$(level)/stages)

# ----------------------------------------------------------------------------
# Decoder at eight lanes (outside sign-off)
# ----------------------------------------------------------------------------
# The decoder is built at four lanes. This target checks the sizing parameter's
# other end: the decoder bench and synthesis with DEC_LANES at 8, from a copy
# of the decoder's top file with only the default changed.  The bench also
# runs the directed tests of the second bench in signoff/decoder.toml.
LANES8 := $(BUILD)/lanes8

.PHONY: decoder-lanes8
decoder-lanes8:
	mkdir -p $(LANES8)
	sed 's/parameter int DEC_LANES = 4$$/parameter int DEC_LANES = 8/' rtl/decoder/decoder.sv > $(LANES8)/decoder.sv
	grep -q 'parameter int DEC_LANES = 8$$' $(LANES8)/decoder.sv
	$(PYTHON) scripts/bench_runs.py designs/decoder.json --out $(LANES8)/bench \
	    --replace rtl/decoder/decoder.sv=$(LANES8)/decoder.sv --extra rtl/models/fakeram7_64x256.sv \
	    --run '+test=feed_ends +set=workload' --run '+test=dense_slots +set=workload' --run '+test=encoded_dense +set=dense' \
	    --run '+test=narrow_frame +set=workload' --run '+test=enable_pulse +set=workload' \
	    --run '+test=lower_frame +set=workload' --run '+test=higher_frame +set=workload' \
	    --run '+test=lower_frame_open +set=workload'
	$(PYTHON) scripts/design_files.py designs/decoder.json \
	    | sed 's|^rtl/decoder/decoder.sv$$|$(LANES8)/decoder.sv|' > $(LANES8)/synth_files.f
	$(call synth_command,decoder,$(LANES8)/synth_files.f,constraints/decoder_func.sdc,$(LANES8),$(SYNTH_RESETS_decoder),) \
	    > $(LANES8)/synth.log 2>&1 || { tail -40 $(LANES8)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_mix.py $(LANES8)/synth.v --top decoder --lef $(SYNTH_LEFS)

# The same bench runs at five lanes, the smallest count that does not
# balance the substreams, without synthesis
LANES5 := $(BUILD)/lanes5

.PHONY: decoder-lanes5
decoder-lanes5:
	mkdir -p $(LANES5)
	sed 's/parameter int DEC_LANES = 4$$/parameter int DEC_LANES = 5/' rtl/decoder/decoder.sv > $(LANES5)/decoder.sv
	grep -q 'parameter int DEC_LANES = 5$$' $(LANES5)/decoder.sv
	$(PYTHON) scripts/bench_runs.py designs/decoder.json --out $(LANES5)/bench \
	    --replace rtl/decoder/decoder.sv=$(LANES5)/decoder.sv --extra rtl/models/fakeram7_64x256.sv \
	    --run '+test=feed_ends +set=workload' --run '+test=dense_slots +set=workload' --run '+test=encoded_dense +set=dense' \
	    --run '+test=narrow_frame +set=workload' --run '+test=enable_pulse +set=workload' \
	    --run '+test=lower_frame +set=workload' --run '+test=higher_frame +set=workload' \
	    --run '+test=lower_frame_open +set=workload'
