# ============================================================================
# views.mk : hand-off views from the final layouts
# ============================================================================

HANDOFF       ?= $(BUILD)/handoff
VIEWS_WORK    ?= $(HANDOFF)_work
VIEWS_THREADS ?= 1
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

VIEW_MODES    := func shift
VIEW_MODEL_CORNERS := slow fast
VIEW_MACROS   := fakeram7_256x256 fakeram7_128x64 fakeram7_64x256
VIEW_MACRO_LEFS := $(foreach macro,$(VIEW_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
VIEW_TECHNOLOGY := $(ASAP7_DIR)/KLayout/asap7.lyt
VIEW_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_LIBRARY  := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Top cell contents that the merged GDS must hold
VIEW_COUNTS   := encoder=1 decoder=4 fakeram7_*=49

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final files are never prerequisites, so that these targets never start
# the layout flow, and nothing is written beside them.
VIEW_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef) \
    $(BUILD)/splicer/final.gds \
    $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.odb $(BUILD)/$(block)/final.def \
        $(foreach corner,$(VIEW_MODEL_CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib)) \
    $(VIEW_MACRO_LEFS) $(VIEW_TECHNOLOGY) $(VIEW_TECH_LEF) $(VIEW_LIBRARY)

# One session of the router: $(1) level, $(2) mode, $(3) log name, then the
# task's own variables
view_session = $(call flow_env,$(1)) THREADS=$(VIEWS_THREADS) SDC_FILE=constraints/$(1)_$(2).sdc \
    VIEW_MODE=$(2) HANDOFF_WORK=$(VIEWS_WORK) \
    /usr/bin/time -f '%e s, peak %M KB' -o $(VIEWS_WORK)/$(3).time env

view_failed = { tail -30 $(VIEWS_WORK)/$(1).log; exit 1; }

.PHONY: views views-inputs views-gds views-models views-sdc views-copies views-manifest views-bad

views:
	@$(MAKE) --no-print-directory views-inputs
	@rm -rf $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc manifest.txt) $(VIEWS_WORK)
	@mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory views-gds
	@$(MAKE) --no-print-directory views-models
	@$(MAKE) --no-print-directory views-sdc
	@$(MAKE) --no-print-directory views-copies
	@$(MAKE) --no-print-directory views-manifest

views-inputs:
	@missing=0; for file in $(VIEW_INPUTS); do \
	    test -f $$file || { echo "no $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views are written from the final layouts only; build them first"; exit 1; fi

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------
# The top GDS is the one that sign-off reads, with each cell defined once.
# The kit has no layout of the SRAM macros, and the flow's GDS leaves their
# cells empty.  Only those cells are drawn here, from the macros' abstracts:
# outline, pins and obstructions.
views-gds:
	@echo "top GDS with the SRAM cells drawn in $(HANDOFF)/gds"
	@/usr/bin/time -f '%e s, peak %M KB' -o $(VIEWS_WORK)/gds_merge.time \
	    $(VIEWS_PYTHON) scripts/handoff_manifest.py gds $(BUILD)/splicer/final.gds \
	    --technology $(VIEW_TECHNOLOGY) --tech-lef $(VIEW_TECH_LEF) --macro-lef $(VIEW_MACRO_LEFS) \
	    --require $(VIEW_MACROS) -o $(HANDOFF)/gds/splicer.gds
	@$(VIEWS_PYTHON) scripts/check_views.py gds $(HANDOFF)/gds/splicer.gds --top splicer \
	    $(foreach count,$(VIEW_COUNTS),--count '$(count)') --library $(VIEW_LIBRARY)

# ----------------------------------------------------------------------------
# Partition abstracts and timing models
# ----------------------------------------------------------------------------
# One corner and one mode in each session.  The abstract does not depend on
# the mode, and is written in the first session.
views-models:
	@for block in $(PARTITIONS); do \
	    for mode in $(VIEW_MODES); do \
	        for corner in $(VIEW_MODEL_CORNERS); do \
	            name=$${block}_$${mode}_$${corner}; \
	            lef=""; \
	            if [ $$mode = func ] && [ $$corner = slow ]; then lef=$(HANDOFF)/lef/$${block}.lef; fi; \
	            echo "timing model $$name"; \
	            $(call view_session,$${block},$${mode},$${name}) \
	                HANDOFF_TASK=model VIEW_CORNER=$$corner VIEW_LEF=$$lef VIEW_LIB=$(HANDOFF)/lib/$${name}.lib \
	                $(PNR_TOOL) -exit flow/handoff.tcl > $(VIEWS_WORK)/$${name}.log 2>&1 \
	                || $(call view_failed,$${name}); \
	        done; \
	    done; \
	    $(PYTHON) scripts/check_views.py lef $(HANDOFF)/lef/$${block}.lef $(BUILD)/$${block}/final.def || exit 1; \
	    $(PYTHON) scripts/check_views.py lib $(HANDOFF)/lib/$${block}_*.lib \
	        --verilog $(BUILD)/$${block}/final.v --module $${block} || exit 1; \
	done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The files source the sign-off's port budget procedures, so each is written
# out by the router with every budget resolved on the final netlist.
views-sdc:
	@for level in $(LEVELS); do \
	    for mode in $(VIEW_MODES); do \
	        name=$${level}_$${mode}; \
	        echo "constraints $$name"; \
	        $(call view_session,$${level},$${mode},$${name}_sdc) \
	            HANDOFF_TASK=sdc VIEW_SDC=$(HANDOFF)/sdc/$${name}.sdc \
	            $(PNR_TOOL) -exit flow/handoff.tcl > $(VIEWS_WORK)/$${name}_sdc.log 2>&1 \
	            || $(call view_failed,$${name}_sdc); \
	    done; \
	done

# ----------------------------------------------------------------------------
# Netlists, parasitics and manifest
# ----------------------------------------------------------------------------
views-copies:
	@for level in $(LEVELS); do \
	    cp $(BUILD)/$$level/final.v $(HANDOFF)/netlist/$$level.v || exit 1; \
	    cp $(BUILD)/$$level/final.spef $(HANDOFF)/spef/$$level.spef || exit 1; \
	done
	@echo "netlists and parasitics of $(LEVELS) copied"

views-manifest:
	@$(PYTHON) scripts/handoff_manifest.py manifest $(HANDOFF) --repository . -o $(HANDOFF)/manifest.txt

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its crafted files, and for the reasons named.  The
# flow's GDS step is held to the same: it must refuse a layout file that
# defines a cell already taken, here the top, in another way.
VIEWS_BAD := tests/cases/views_bad

views-bad:
	@out=$$($(VIEWS_PYTHON) scripts/check_views.py gds $(VIEWS_BAD)/splicer.cif --top splicer \
	    $(foreach count,$(VIEW_COUNTS),--count '$(count)') --library $(VIEWS_BAD)/library.cif); \
	    status=$$?; echo "$$out"; test $$status -eq 1 \
	    && grep -q '3 instances of decoder under splicer' <<< "$$out" \
	    && grep -q '48 instances of fakeram7_\* under splicer' <<< "$$out" \
	    && grep -q 'cell fakeram7_128x64 is empty' <<< "$$out" \
	    && grep -q 'cell TAPCELL_ASAP7_75t_R holds 2 shapes, the library 1' <<< "$$out"
	@out=$$($(PYTHON) scripts/check_views.py lef $(VIEWS_BAD)/decoder.lef $(VIEWS_BAD)/decoder.def); status=$$?; \
	    echo "$$out"; test $$status -eq 1 \
	    && grep -q '3 pins in the LEF, 4 in the DEF' <<< "$$out" \
	    && grep -q 'pin rd_req_valid of the DEF is not in the LEF' <<< "$$out" \
	    && grep -q 'LEF size 12.000 x 8.000 um, DEF die 12.000 x 9.000 um' <<< "$$out"
	@out=$$($(PYTHON) scripts/check_views.py lib $(VIEWS_BAD)/decoder.lib $(VIEWS_BAD)/decoder_garbled.lib \
	    --verilog $(VIEWS_BAD)/decoder.v --module decoder); status=$$?; echo "$$out"; \
	    test $$status -eq 1 \
	    && grep -q 'port cfg_width\[0\] of the netlist has no pin' <<< "$$out" \
	    && grep -q 'pin vout_valid has no timing group' <<< "$$out" \
	    && grep -q 'decoder_garbled.lib:[0-9]*: unparsed statement' <<< "$$out" \
	    && ! grep -q 'pin test_mode has no timing group' <<< "$$out"
	@out=$$($(PYTHON) scripts/check_views.py lef $(VIEWS_BAD)/missing.lef $(VIEWS_BAD)/decoder.def); status=$$?; \
	    echo "$$out"; test $$status -eq 1 && grep -q 'no file at' <<< "$$out"
	@out=$$($(VIEWS_PYTHON) scripts/final_gds.py $(VIEWS_BAD)/decoder.def --top decoder --technology $(VIEW_TECHNOLOGY) \
	    --lef $(VIEW_TECH_LEF) --cells $(VIEWS_BAD)/splicer.cif -o $(BUILD)/views_bad/decoder.gds 2>&1); status=$$?; \
	    echo "$$out"; test $$status -eq 1 \
	    && grep -q 'cell decoder of $(VIEWS_BAD)/splicer.cif differs from the one taken from $(VIEWS_BAD)/decoder.def' <<< "$$out" \
	    && test ! -e $(BUILD)/views_bad/decoder.gds

# ----------------------------------------------------------------------------
# Pin orders
# ----------------------------------------------------------------------------
# The pin order tables are committed, written again from the final DEFs of
# the run named by PIN_ORDER_RUN.
PIN_ORDER_RUN ?=
PIN_ORDER_BAD := $(wildcard tests/cases/pin_order_bad/*.def)

.PHONY: pin-order pin-order-bad

pin-order:
	@test -n "$(PIN_ORDER_RUN)" || { echo "name the run of the layouts with PIN_ORDER_RUN"; exit 1; }
	$(PYTHON) scripts/pin_order.py --build $(BUILD) --run $(PIN_ORDER_RUN) -o doc/pin_order.rst

pin-order-bad:
	@test -n "$(PIN_ORDER_BAD)" || { echo "no DEF in tests/cases/pin_order_bad"; exit 1; }
	@mkdir -p $(BUILD)/pin_order_bad
	@for def in $(PIN_ORDER_BAD); do \
	    out=$(BUILD)/pin_order_bad/$$(basename $$def .def).rst; rm -f $$out; \
	    $(PYTHON) scripts/pin_order.py --run bad $$def -o $$out; status=$$?; \
	    if [ $$status -ne 1 ] || [ -e $$out ]; then echo "pin order took $$def (exit $$status)"; exit 1; fi; \
	done; \
	echo "pin order refused each of $(words $(PIN_ORDER_BAD)) bad DEFs"
