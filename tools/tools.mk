# ============================================================================
# tools.mk : tool names, options and library sets
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# The router's own commands, sourced by the layout stages at fixed points
PNR_HOOKS   := $(wildcard tools/pnr_hooks.tcl)

# ----------------------------------------------------------------------------
# Kit libraries (slow corner for synthesis)
# ----------------------------------------------------------------------------
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR  := $(ASAP7_DIR)/lef
SYNTH_VTS      := LVT RVT SLVT
VT_LEF_TAG_LVT  := L
VT_LEF_TAG_RVT  := R
VT_LEF_TAG_SLVT := SL

SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The macros' Liberty is in ns, so it must follow the cells (the first file sets the units)
SYNTH_MACRO_LIBS := $(foreach ram,fakeram7_256x256 fakeram7_128x64 fakeram7_64x256, \
    $(ASAP7_LIB_DIR)/$(ram).lib)

SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VTS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(VT_LEF_TAG_$(vt))_1x_220121a.lef) \
    $(foreach ram,fakeram7_256x256 fakeram7_128x64 fakeram7_64x256,$(ASAP7_LEF_DIR)/$(ram).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 4

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
# Negative-edge flops, latches, scan flops and clock gates are left to the
# RTL's own instances and to the scan step. The xp and x1p sizes follow the
# platform's own bar so that placement and repair see the same cell set.
SYNTH_DONT_USE := DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# Synthesis of one level: $(1) top, $(2) file list, $(3) SDC, $(4) output folder,
# $(5) reset ports, $(6) modules kept as black boxes
synth_command = SYNTH_THREADS=$(SYNTH_THREADS) \
    SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
    SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    $(SYNTH_TOOL) --run-record $(4)/synth.run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) "$(5)" "$(6)"

# Constraints that synthesis could not apply, from its log in $(1)
synth_constraint_warnings = grep -h 'SDC-002' $(1)/synth.log || true
