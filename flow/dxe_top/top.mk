# ============================================================
# top.mk    dxe_top flow targets, synthesis to GDS
# ============================================================

# The partition's placed views serve the top's early runs. The back end
# is built from the routed partition's, with
# TOP_CHANNEL_VIEWS=build/dxe_channel/final_views from synthesis on.
TOP_BUILD         ?= build/dxe_top
TOP_FLOW          := flow/dxe_top
TOP_CHANNEL_VIEWS ?= build/dxe_channel/views
TOP_CHANNEL_GDS   ?= build/dxe_channel/6_final.gds
TOP_CHANNEL_ODB   ?= build/dxe_channel/6_final.odb
TOP_THREADS       := 12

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
.PHONY: top-cts top-route-global top-route top-eco top-eco-final top-eco-slew top-antenna top-finish top-gds top-route-png top-backend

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

# ------------------------------------------------------------
# Back end
# ------------------------------------------------------------

# The eco stages place in sessions of their own (placement_session.tcl).
TOP_PLACEMENT_SESSION := $(TOP_FLOW)/placement_session.tcl $(TOP_FLOW)/dpl_fresh.tcl

TOP_BACKEND := $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW)/setup.tcl flow/common/cut_resistance.tcl

top-cts: top-place
	@$(TOP_STAGE) cts $(TOP_BUILD) $(TOP_BUILD)/cts.odb $(TOP_BUILD)/placed.odb $(TOP_BACKEND) \
	  $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl

# Detailed routing starts only from a global route without overflow,
# and restarts from the saved global route.
top-route-global: top-cts
	@$(TOP_STAGE) route_global $(TOP_BUILD) $(TOP_BUILD)/route_global.odb $(TOP_BUILD)/cts.odb $(TOP_BACKEND) \
	  $(TOP_FLOW)/route_global.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/route_global.tcl

top-route: top-route-global
	@$(TOP_STAGE) route $(TOP_BUILD) $(TOP_BUILD)/route.odb $(TOP_BUILD)/route_global.odb $(TOP_BACKEND) \
	  $(TOP_FLOW)/route.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl

top-eco: top-route
	@$(TOP_STAGE) eco $(TOP_BUILD) $(TOP_BUILD)/eco.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef \
	  $(TOP_BACKEND) $(TOP_FLOW)/eco.tcl $(TOP_PLACEMENT_SESSION) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl

# A last repair round on the eco stage's own extraction, routing only
# the nets that it changes.
top-eco-final: top-eco
	@$(TOP_STAGE) eco_final $(TOP_BUILD) $(TOP_BUILD)/eco_final.odb $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef \
	  $(TOP_BACKEND) $(TOP_FLOW)/eco_final.tcl $(TOP_PLACEMENT_SESSION) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_final.tcl

# Pins over their slew or capacitance limit on the eco_final stage's
# extraction, mended on buffer trees and routed again.
top-eco-slew: top-eco-final
	@$(TOP_STAGE) eco_slew $(TOP_BUILD) $(TOP_BUILD)/eco_slew.odb $(TOP_BUILD)/eco_final.odb $(TOP_BUILD)/eco_final.spef \
	  $(TOP_BACKEND) $(TOP_FLOW)/eco_slew.tcl $(TOP_FLOW)/pieces_extract.tcl flow/common/spef_pieces.py -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_slew.tcl

# Diodes at gates whose metal joins the driver only through a higher
# metal, read layer by layer with the partitions' nets behind their pins.
top-antenna: top-eco-slew
	@$(TOP_STAGE) antenna $(TOP_BUILD) $(TOP_BUILD)/antenna.odb $(TOP_BUILD)/eco_slew.odb $(TOP_CHANNEL_ODB) \
	  $(TOP_BACKEND) $(TOP_FLOW)/antenna.tcl $(TOP_FLOW)/antenna_layers.py -- \
	  $(TOP_ENV) TOP_CHANNEL_ODB=$(TOP_CHANNEL_ODB) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  $(TOP_FLOW)/antenna.tcl

top-finish: top-antenna
	@$(TOP_STAGE) finish $(TOP_BUILD) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/antenna.odb $(TOP_BACKEND) \
	  $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl

TOP_GDS_INPUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

top-gds: top-finish
	@$(TOP_STAGE) gds $(TOP_BUILD) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def \
	  $(TOP_CHANNEL_GDS) $(TOP_CHANNEL_VIEWS)/dxe_channel.lef $(TOP_GDS_INPUTS) $(TOP_FLOW)/gds.py -- \
	  klayout -b -r $(TOP_FLOW)/gds.py -rd in_def=$(TOP_BUILD)/6_final.def -rd out=$(TOP_BUILD)/6_final.gds \
	  -rd tech=$(word 1,$(TOP_GDS_INPUTS)) -rd cells=$(word 2,$(TOP_GDS_INPUTS)) \
	  -rd macros=$(word 3,$(TOP_GDS_INPUTS)) -rd partition=$(TOP_CHANNEL_GDS) \
	  -rd partition_lef=$(TOP_CHANNEL_VIEWS)/dxe_channel.lef

top-route-png: top-finish
	@$(TOP_STAGE) route_png $(TOP_BUILD) $(TOP_BUILD)/dxe_top_route.png $(TOP_BUILD)/6_final.odb \
	  $(TOP_FLOW)/route_image.tcl -- \
	  $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) \
	  -gui -exit $(TOP_FLOW)/route_image.tcl

top-backend: top-gds top-route-png

top: top-png top-backend
