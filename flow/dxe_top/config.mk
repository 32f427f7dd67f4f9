# ============================================================
# config.mk    ORFS synthesis settings for dxe_top
# ============================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dxe_top
export DESIGN_NICKNAME = dxe_top

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

TOP_ROOT          ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_CHANNEL_VIEWS ?= $(TOP_ROOT)/build/dxe_channel/views
TOP_VERILOG_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/dxe_top.v $(TOP_ROOT)/rtl/dxe_top_*.v)) \
                     $(addprefix $(TOP_ROOT)/rtl/, dxe_sram_log.v dxe_clock_mux.v dxe_clock_gate.v \
                       dxe_clock_inv.v dxe_sync.v dxe_reset_sync.v)

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE      = $(TOP_ROOT)/sdc/dxe_top_func.sdc

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LOG  = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(TOP_CHANNEL_VIEWS)/dxe_channel.lef \
                         $(SRAM_DIR)/lef/$(SRAM_LOG).lef

export ADDITIONAL_SLOW_LIBS = $(TOP_CHANNEL_VIEWS)/dxe_channel_slow.lib \
                              $(SRAM_DIR)/lib/$(SRAM_LOG)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(TOP_CHANNEL_VIEWS)/dxe_channel_typ.lib \
                              $(SRAM_DIR)/lib/$(SRAM_LOG)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(TOP_CHANNEL_VIEWS)/dxe_channel_fast.lib \
                              $(SRAM_DIR)/lib/$(SRAM_LOG)_fast_1p32V_m55C.lib

# Standard cells: the kit's Liberty (revision 0.1.4), as sign-off reads
# it, in place of the platform's copy (revision 0.1.3)
cell_libs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(cell_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(cell_libs)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(cell_libs)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# map at the slow corner
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 8569
export NUM_CORES              = 4
