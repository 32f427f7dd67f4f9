# ============================================================
# top.mk    dxe_top flow targets, synthesis to placement
# ============================================================

TOP_BUILD         ?= build/dxe_top
TOP_FLOW          := flow/dxe_top
TOP_CHANNEL_VIEWS ?= build/dxe_channel/views
TOP_THREADS       := 4

TOP_RTL ?= $(sort $(wildcard rtl/dxe_top.v rtl/dxe_top_*.v)) \
           $(addprefix rtl/, dxe_sram_log.v dxe_clock_mux.v dxe_clock_gate.v \
             dxe_clock_inv.v dxe_sync.v dxe_reset_sync.v)

TOP_SDC   := sdc/dxe_top_func.sdc sdc/dxe_top_scan_shift.sdc sdc/dxe_top_mbist.sdc \
             sdc/dxe_top_modes.tcl
TOP_VIEWS := $(TOP_CHANNEL_VIEWS)/dxe_channel.lef \
             $(foreach corner, slow typ fast, $(TOP_CHANNEL_VIEWS)/dxe_channel_$(corner).lib)

TOP_STAGE    := $(TOP_FLOW)/stage.sh
TOP_ENV      := env TOP_BUILD=$(TOP_BUILD) TOP_CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
                TOP_VERILOG_FILES="$(TOP_RTL)"
TOP_OPENROAD := $(TOP_ENV) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

# Each stage checks its own inputs' content, so the targets are phony
# and only order the stages.
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-png top

top-synth:
	@$(TOP_STAGE) synth $(TOP_BUILD) $(TOP_BUILD)/synth.v $(TOP_RTL) $(TOP_VIEWS) \
	  $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth.sh -- \
	  $(TOP_ENV) $(TOP_FLOW)/synth.sh $(TOP_BUILD)

top-floorplan: top-synth
	@$(TOP_STAGE) floorplan $(TOP_BUILD) $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_VIEWS) \
	  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl

top-scan: top-floorplan
	@$(TOP_STAGE) scan $(TOP_BUILD) $(TOP_BUILD)/scan.odb $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_VIEWS) \
	  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl

top-pdn: top-scan
	@$(TOP_STAGE) pdn $(TOP_BUILD) $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/scan.odb $(TOP_SDC) $(TOP_VIEWS) \
	  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl

top-place: top-pdn
	@$(TOP_STAGE) place $(TOP_BUILD) $(TOP_BUILD)/placed.odb $(TOP_BUILD)/pdn.odb $(TOP_SDC) $(TOP_VIEWS) \
	  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl

top-png: top-place
	@$(TOP_STAGE) png $(TOP_BUILD) $(TOP_BUILD)/dxe_top.png $(TOP_BUILD)/placed.odb $(TOP_FLOW)/image.tcl -- \
	  $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) \
	  -gui -exit $(TOP_FLOW)/image.tcl

top: top-png
