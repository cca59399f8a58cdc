# ============================================================================
# flow.mk : layout stages of each level, floorplan to placement
# ============================================================================

.SECONDEXPANSION:

# Runs repeat at a fixed thread count, so that results repeat too.
FLOW_THREADS  ?= 8
OPENROAD      ?= openroad
MAGICK        ?= convert
PICTURE_WIDTH ?= 640

FLOW_SCRIPTS := flow/common.tcl flow/settings/%.tcl

flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(ASAP7_DIR) THREADS=$(FLOW_THREADS) \
    SDC_FILE=constraints/$(1)_func.sdc PYTHON=$(PYTHON) PNR_HOOKS=$(PNR_HOOKS)

# One stage of one level: $(1) level, $(2) script, $(3) log name
run_stage = $(call flow_env,$(1)) $(PNR_TOOL) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }

# The top places against the partitions' abstracts.
level_blocks = $(if $(filter splicer,$(1)),$(foreach block,$(PARTITIONS), \
    $(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $$(call content,constraints/%_func.sdc $(FLOW_SCRIPTS) \
                          flow/floorplan.tcl flow/floorplan/%.tcl flow/pins.py) \
                          $$(call level_blocks,$$*)
	$(call run_stage,$*,floorplan,floorplan)

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb $$(call content,$(FLOW_SCRIPTS) flow/scan_swap.tcl)
	$(call run_stage,$*,scan_swap,scan)

$(BUILD)/%/power.odb: $(BUILD)/%/scan.odb $$(call content,$(FLOW_SCRIPTS) flow/power.tcl \
                      flow/power/partition.tcl flow/power/top.tcl flow/bumps.tcl)
	$(call run_stage,$*,power,power)

$(BUILD)/%/place.odb: $(BUILD)/%/power.odb $$(call content,$(FLOW_SCRIPTS) flow/place.tcl \
                      flow/port_registers.tcl flow/scan_stitch.tcl $(PNR_HOOKS))
	$(call run_stage,$*,place,place)

# Each stage writes its DEF beside its database.
$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.odb ;
$(BUILD)/%/scan.def: $(BUILD)/%/scan.odb ;
$(BUILD)/%/power.def: $(BUILD)/%/power.odb ;
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

# Partition views for the top, from the placed partition, each corner's
# timing model in a session of its own
ABSTRACT_STAGE ?= place
VIEW_CORNERS   := slow typical fast

abstract_views = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

define abstract_rule
$(call abstract_views,$(1)) &: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $(call content,flow/abstract.tcl flow/common.tcl)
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
    $(foreach stage,floorplan scan power place,$(BUILD)/$(level)/$(stage).odb $(BUILD)/$(level)/$(stage).def))

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),floorplan-stage-$(level) scan-$(level) power-$(level) \
    place-$(level) picture-$(level)) $(addprefix abstract-,$(PARTITIONS)) place-all

$(addprefix floorplan-stage-,$(LEVELS)): floorplan-stage-%: $(BUILD)/%/floorplan.odb
$(addprefix scan-,$(LEVELS)): scan-%: $(BUILD)/%/scan.odb
$(addprefix power-,$(LEVELS)): power-%: $(BUILD)/%/power.odb
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.odb

place-all: $(addprefix place-,$(LEVELS))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= place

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
