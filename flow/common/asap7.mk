# ASAP7 libraries shared by synthesis and layout

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(ASAP7_DIR)/lef

# Threshold flavours, flops and clock gates from the first
ASAP7_VTS = RVT LVT SLVT
asap7_tag = $(patsubst %VT,%,$(1))

# Standard cells by corner
asap7_cells = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_SLOW_CELL_LIBS = $(call asap7_cells,SS)
ASAP7_FAST_CELL_LIBS = $(call asap7_cells,FF)
ASAP7_TYPICAL_CELL_LIBS = $(call asap7_cells,TT)

ASAP7_TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(foreach vt,$(ASAP7_VTS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and flops and clock gates of the other flavours
# would leave the scan swap without a matching cell.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(foreach vt,$(wordlist 2,9,$(ASAP7_VTS)),DFF*_ASAP7_75t_$(call asap7_tag,$(vt)) DHL*_ASAP7_75t_$(call asap7_tag,$(vt)) DLL*_ASAP7_75t_$(call asap7_tag,$(vt)))

# Macros of the slice, with typical views only
SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x34
SLICE_MACRO_LIBS = $(foreach macro,$(SLICE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLICE_MACRO_LEFS = $(foreach macro,$(SLICE_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
