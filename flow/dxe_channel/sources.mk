# ============================================================
# sources.mk    Channel partition RTL file list
# ============================================================

# CHANNEL_ROOT is empty from the project root and the root's path,
# with a trailing slash, from anywhere else.
CHANNEL_RTL = $(CHANNEL_ROOT)rtl/dxe_channel.v \
              $(sort $(wildcard $(CHANNEL_ROOT)rtl/dxe_ch_*.v)) \
              $(addprefix $(CHANNEL_ROOT)rtl/, dxe_clock_gate.v dxe_clock_inv.v \
                dxe_reset_sync.v dxe_sram_shadow.v dxe_sync.v)
