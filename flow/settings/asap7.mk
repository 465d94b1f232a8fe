# ===========================================================================
# asap7.mk : ASAP7 kit views used by every level
# ===========================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_COPY_DIR := build/kit

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                     $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                     $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SITE       := asap7sc7p5t

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# RVT comes first: flops, ties, taps and clock buffers are taken from it.
VT_TAGS      := RVT LVT SLVT
LIB_GROUPS   := AO INVBUF OA SIMPLE SEQ
LIB_VERSIONS := AO=211120 INVBUF=220122 OA=211120 SIMPLE=211120 SEQ=220123

# Unpacked at run time, because ABC reads no compressed Liberty.
kit_lib = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(KIT_COPY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_$(patsubst $(group)=%,%,$(filter $(group)=%,$(LIB_VERSIONS))).lib))

export SS_LIBS    := $(call kit_lib,SS)
export TT_LIBS    := $(call kit_lib,TT)
export FF_LIBS    := $(call kit_lib,FF)
export FLOP_LIB   := $(KIT_COPY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The SRAMs ship one typical view, read at every corner.
export MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib \
                     $(KIT_LIB_DIR)/fakeram_256x64.lib \
                     $(KIT_LIB_DIR)/fakeram7_256x32.lib

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so it is barred with the scan and gate cells.
# SLVT cells enter only by the engine's threshold stage.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
export TIE_HI_CELL    := TIEHIx1_ASAP7_75t_R H
export TIE_LO_CELL    := TIELOx1_ASAP7_75t_R L
export TAP_CELL       := TAPCELL_ASAP7_75t_R
export PORT_BUFFER    := BUFx4_ASAP7_75t_R
export SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_R
export SCAN_TWINS     := DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R \
                         DFFHQNx2_ASAP7_75t_R=SDFHx2_ASAP7_75t_R \
                         DFFHQNx3_ASAP7_75t_R=SDFHx3_ASAP7_75t_R \
                         DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L \
                         DFFHQNx2_ASAP7_75t_L=SDFHx2_ASAP7_75t_L \
                         DFFHQNx3_ASAP7_75t_L=SDFHx3_ASAP7_75t_L

$(KIT_COPY_DIR)/%.lib: | $(KIT_COPY_DIR)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gzip -dc $(KIT_LIB_DIR)/$*.lib.gz > $@.part; \
	else cp $(KIT_LIB_DIR)/$*.lib $@.part; fi
	mv $@.part $@

$(KIT_COPY_DIR):
	mkdir -p $@
