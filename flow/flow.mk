# ============================================================================
# flow.mk : layout stages of each level, floorplan to GDS
# ============================================================================

.SECONDEXPANSION:

# Runs repeat at a fixed thread count, so that results repeat too.
FLOW_THREADS  ?= 4
OPENROAD      ?= openroad
MAGICK        ?= convert
PICTURE_WIDTH ?= 640

FLOW_SCRIPTS := flow/common.tcl flow/settings/%.tcl

flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(ASAP7_DIR) THREADS=$(FLOW_THREADS) \
    SDC_FILE=constraints/$(1)_func.sdc PYTHON=$(PYTHON) PNR_HOOKS=$(PNR_HOOKS)

# One stage of one level: $(1) level, $(2) script, $(3) log name
run_stage = $(call flow_env,$(1)) $(PNR_TOOL) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }

# The top places against the partitions' abstracts and times against their
# views, and is laid out again when their content changes.
level_blocks = $(if $(filter splicer,$(1)),$(call content,$(foreach block,$(PARTITIONS), \
    $(BUILD)/$(block)/$(block).lef $(foreach corner,slow typical fast,$(BUILD)/$(block)/$(block)_$(corner).lib))))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Stage files are named targets of static pattern rules, so that make never
# takes them for intermediate files of a chain of implicit rules.
level_files = $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,$(1)))

$(call level_files,floorplan.odb): $(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $$(call content,constraints/%_func.sdc $(FLOW_SCRIPTS) \
                          flow/floorplan.tcl flow/floorplan/%.tcl flow/pins.py) \
                          $$(call level_blocks,$$*)
	$(call run_stage,$*,floorplan,floorplan)

$(call level_files,scan.odb): $(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb $$(call content,$(FLOW_SCRIPTS) flow/scan_swap.tcl)
	$(call run_stage,$*,scan_swap,scan)

$(call level_files,power.odb): $(BUILD)/%/power.odb: $(BUILD)/%/scan.odb $$(call content,$(FLOW_SCRIPTS) flow/power.tcl \
                      flow/power/partition.tcl flow/power/top.tcl flow/bumps.tcl)
	$(call run_stage,$*,power,power)

$(call level_files,place.odb): $(BUILD)/%/place.odb: $(BUILD)/%/power.odb $$(call content,$(FLOW_SCRIPTS) flow/place.tcl \
                      flow/port_registers.tcl flow/scan_stitch.tcl $(PNR_HOOKS))
	$(call run_stage,$*,place,place)

TREE_SCRIPTS := flow/tree.tcl flow/settings/%_tree.tcl

$(call level_files,cts.odb): $(BUILD)/%/cts.odb: $(BUILD)/%/place.odb $$(call content,$(FLOW_SCRIPTS) $(TREE_SCRIPTS) flow/cts.tcl \
                    flow/block_clocks.tcl flow/hold_pad.tcl $(PNR_HOOKS))
	$(call run_stage,$*,cts,cts)

$(call level_files,route.odb): $(BUILD)/%/route.odb: $(BUILD)/%/cts.odb $$(call content,$(FLOW_SCRIPTS) $(TREE_SCRIPTS) flow/route.tcl \
                      flow/block_clocks.tcl $(PNR_HOOKS))
	$(call run_stage,$*,route,route)

# The top pads its port paths into the partitions to their sign-off budgets.
level_budgets = $(if $(filter splicer,$(1)),$(call content,flow/partition_pad.tcl \
    $(foreach block,$(PARTITIONS),signoff/$(block).toml)))

$(call level_files,repair.odb): $(BUILD)/%/repair.odb: $(BUILD)/%/route.odb $$(call content,$(FLOW_SCRIPTS) $(TREE_SCRIPTS) flow/repair.tcl \
                      flow/hold_pad.tcl $(PNR_HOOKS)) $$(call level_budgets,$$*)
	$(call run_stage,$*,repair,repair)

# Only the top has registers on two clocks that the shift mode runs from one,
# so only the top's final stage starts from the shift stage.
shift_source = $(if $(filter splicer,$(1)),shift,repair)

$(call level_files,shift.odb): $(BUILD)/%/shift.odb: $(BUILD)/%/repair.odb $$(call content,$(FLOW_SCRIPTS) $(TREE_SCRIPTS) flow/shift_hold.tcl \
                      flow/hold_pad.tcl constraints/%_shift.sdc $(PNR_HOOKS))
	$(call run_stage,$*,shift_hold,shift)

$(call level_files,final.odb): $(BUILD)/%/final.odb: $(BUILD)/%/$$(call shift_source,$$*).odb $$(call content,$(FLOW_SCRIPTS) $(TREE_SCRIPTS) flow/final.tcl \
                      flow/eco.tcl $(PNR_HOOKS))
	$(call run_stage,$*,final,final)

# Each stage writes its DEF and netlist beside its database, and the last
# stage its parasitics too.
STAGES := floorplan scan power place cts route repair shift final
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES), \
    $(eval $(BUILD)/$(level)/$(stage).def $(BUILD)/$(level)/$(stage).v: $(BUILD)/$(level)/$(stage).odb ;)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.spef: $(BUILD)/$(level)/final.odb ;))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The final DEF is streamed with each cell taken from one layout file only,
# the standard cells from the kit and, at the top, each partition from its
# own GDS.  The SRAM cells stay empty.  The kit has no layout of them,
# sign-off takes them as black boxes, and their abstracts cover every pin
# with obstruction metal that would join the pins if it were drawn.
GDS_PYTHON     ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_TECHNOLOGY := $(ASAP7_DIR)/KLayout/asap7.lyt
GDS_LIBRARY    := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY      := fakeram7_.*

# The top's GDS takes in the partitions' own, and its DEF reader knows them
# by their abstracts.
level_gds      = $(if $(filter splicer,$(1)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds))
level_gds_lefs = $(if $(filter splicer,$(1)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef))

$(call level_files,final.gds): $(BUILD)/%/final.gds: $(BUILD)/%/final.odb $$(call content,scripts/final_gds.py) $$(call level_gds,$$*)
	$(GDS_PYTHON) scripts/final_gds.py $(BUILD)/$*/final.def --top $* --technology $(GDS_TECHNOLOGY) \
	    --lef $(SYNTH_LEFS) $(call level_gds_lefs,$*) --cells $(GDS_LIBRARY) $(call level_gds,$*) \
	    --allow-empty '$(GDS_EMPTY)' -o $@ > $(BUILD)/$*/final_gds.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/final_gds.log; exit 1; }

# Partition views for the top, from the placed partition, each corner's
# timing model in a session of its own
ABSTRACT_STAGE ?= final
VIEW_CORNERS   := slow typical fast

abstract_views = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

define abstract_rule
$(call abstract_views,$(1)) &: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb \
    $(call content,flow/abstract.tcl flow/common.tcl flow/tree.tcl)
	for corner in $(VIEW_CORNERS); do \
	    $(call flow_env,$(1)) ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW_CORNER=$$$$corner \
	        $(PNR_TOOL) -exit flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 \
	        || { tail -30 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

abstract-$(1): $(call abstract_views,$(1))
endef
$(foreach block,$(PARTITIONS),$(eval $(call abstract_rule,$(block))))

# Netlists and stage files stay when make reaches them through this chain.
.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v \
    $(foreach stage,$(STAGES),$(BUILD)/$(level)/$(stage).odb $(BUILD)/$(level)/$(stage).def \
    $(BUILD)/$(level)/$(stage).v) $(BUILD)/$(level)/final.spef $(BUILD)/$(level)/final.gds)

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),floorplan-stage-$(level) scan-$(level) power-$(level) \
    place-$(level) cts-$(level) route-$(level) final-$(level) picture-$(level) congestion-$(level)) \
    $(addprefix abstract-,$(PARTITIONS)) place-all route-all final-all

$(addprefix floorplan-stage-,$(LEVELS)): floorplan-stage-%: $(BUILD)/%/floorplan.odb
$(addprefix scan-,$(LEVELS)): scan-%: $(BUILD)/%/scan.odb
$(addprefix power-,$(LEVELS)): power-%: $(BUILD)/%/power.odb
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.odb

$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/cts.odb
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/route.odb
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/final.odb $(BUILD)/%/final.gds

place-all: $(addprefix place-,$(LEVELS))
route-all: $(addprefix route-,$(LEVELS))
final-all: $(addprefix final-,$(LEVELS))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= final

# The layout is drawn at twice the width or more and scaled down, in few
# colours, so that cells show and the file stays small.
$(addprefix picture-,$(LEVELS)): picture-%: $(BUILD)/%/$(PICTURE_STAGE).def flow/picture.tcl
	mkdir -p doc/images
	LEVEL=$* STAGE=$(PICTURE_STAGE) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(ASAP7_DIR) \
	    PICTURE=$(BUILD)/$*/picture.png PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl \
	    > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }
	$(MAGICK) $(BUILD)/$*/picture.png -resize $(PICTURE_WIDTH)x -colors 32 -strip \
	    doc/images/$*_$(PICTURE_STAGE).png

# Share of the tracks that the routed signal wires take, worst layer of each
# 5 um bin, from the routed DEF
$(addprefix congestion-,$(LEVELS)): congestion-%: $(BUILD)/%/route.def scripts/congestion_map.py
	mkdir -p doc/images
	$(PYTHON) scripts/congestion_map.py $< --die $$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $<) \
	    --bin 5 --scale 2 -o doc/images/$*_congestion.png | tee $(BUILD)/$*/congestion.txt

# ----------------------------------------------------------------------------
# Clock-pin slews
# ----------------------------------------------------------------------------
# Worst clock-pin slews at the typical corner on the router's extraction,
# with the driver of each pin and its distance.  It reads the final stage
# and never starts the flow.
.PHONY: $(addprefix clock-slew-,$(LEVELS))
$(addprefix clock-slew-,$(LEVELS)): clock-slew-%:
	@test -f $(BUILD)/$*/final.odb -a -f $(BUILD)/$*/final.spef || { echo "no final stage of $*: build it first"; exit 1; }
	@mkdir -p $(BUILD)/$*/reports
	@$(call flow_env,$*) VIEW_CORNER=typical $(PNR_TOOL) -exit flow/clock_slew.tcl > $(BUILD)/$*/clock_slew.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/clock_slew.log; exit 1; }
	@grep -E "^clock pins at|^report:" $(BUILD)/$*/clock_slew.log
