# ============================================================
# config.mk    Channel partition synthesis settings for ORFS
# ============================================================

project_root := $(abspath $(dir $(DESIGN_CONFIG))/../..)
sram_views   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram         := RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME     = dxe_channel
export DESIGN_NICKNAME = dxe_channel
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------

CHANNEL_ROOT := $(project_root)/
include $(project_root)/flow/dxe_channel/sources.mk

export VERILOG_FILES = $(CHANNEL_RTL)
export SDC_FILE      = $(project_root)/sdc/dxe_channel_flow.sdc

# ------------------------------------------------------------
# Shadow SRAM views
# ------------------------------------------------------------

export ADDITIONAL_LEFS      = $(sram_views)/lef/$(sram).lef
export ADDITIONAL_LIBS      = $(sram_views)/lib/$(sram)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(sram_views)/lib/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram_views)/lib/$(sram)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(sram_views)/lib/$(sram)_typ_1p20V_25C.lib

# Standard cells: the kit's Liberty (revision 0.1.4), as sign-off reads
# it, in place of the platform's copy (revision 0.1.3)
cell_libs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(cell_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(cell_libs)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(cell_libs)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# Map at the slow corner, against the core period in picoseconds.
export CORNERS                = slow fast
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8569
export ABC_AREA               = 1
export SYNTH_ARGS             = -noabc
export REMOVE_ABC_BUFFERS     = 1
export NUM_CORES              = 8

# Copies of one register that synthesis would merge
export SYNTH_KEEP_MODULES     = dxe_ch_data_bist_background
