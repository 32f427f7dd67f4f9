# ============================================================
# backend.mk    Channel partition clock tree, routing, GDS, views
# ============================================================

CHANNEL_FINAL_VIEWS := $(CHANNEL_BUILD)/final_views
CHANNEL_GDS_INPUTS  := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
                       $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

channel_inputs_cts         := $(CHANNEL_BUILD)/3_place.odb $(CHANNEL_FLOW)/cts.tcl $(CHANNEL_COMMON)
channel_inputs_route       := $(CHANNEL_BUILD)/4_cts.odb $(CHANNEL_FLOW)/route.tcl $(CHANNEL_COMMON) \
                              flow/common/spare_cells.tcl
channel_inputs_close       := $(CHANNEL_BUILD)/5_route.odb $(CHANNEL_FLOW)/route_names.tcl $(CHANNEL_FLOW)/route_close.tcl \
                              $(CHANNEL_COMMON)
channel_inputs_guard       := $(CHANNEL_BUILD)/5_close.odb $(CHANNEL_FLOW)/route_guard.tcl $(CHANNEL_COMMON)
channel_inputs_finish      := $(CHANNEL_BUILD)/5_guard.odb $(CHANNEL_FLOW)/finish.tcl $(CHANNEL_COMMON)
channel_inputs_gds         := $(CHANNEL_BUILD)/6_final.def $(CHANNEL_FLOW)/gds.py $(CHANNEL_GDS_INPUTS) \
                              $(CHANNEL_FINAL_VIEWS)/dxe_channel.lef
channel_inputs_final_views := $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_FLOW)/backend_views.tcl flow/common/cut_resistance.tcl $(CHANNEL_COMMON)
channel_inputs_route_image := $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_FLOW)/route_image.tcl
channel_inputs_cts_views   := $(CHANNEL_BUILD)/4_cts.odb $(CHANNEL_FLOW)/cts_views.tcl $(CHANNEL_COMMON)

# ------------------------------------------------------------
# Clock tree, routing and fill
# ------------------------------------------------------------

$(CHANNEL_BUILD)/4_cts.odb: $(CHANNEL_KEYS)/cts.key
	$(call channel_stage,cts,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/cts.tcl)

# Detailed routing starts only from a global route without overflow,
# which route.tcl checks before it.
$(CHANNEL_BUILD)/5_route.odb: $(CHANNEL_KEYS)/route.key
	$(call channel_stage,route,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/route.tcl)

$(CHANNEL_BUILD)/5_route.spef: $(CHANNEL_BUILD)/5_route.odb

# Setup and hold on the extraction scaled as sign-off scales it. One
# routed repair stage: each costs a detailed route of about an hour.
$(CHANNEL_BUILD)/5_close.odb: $(CHANNEL_KEYS)/close.key
	$(call channel_stage,close,( $(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/route_names.tcl && \
	  $(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/route_close.tcl ))

$(CHANNEL_BUILD)/5_close.spef: $(CHANNEL_BUILD)/5_close.odb

# One more repair round, in a session of its own, where hold is under
# the guard that covers sign-off's choice of port reference.
$(CHANNEL_BUILD)/5_guard.odb: $(CHANNEL_KEYS)/guard.key
	$(call channel_stage,guard,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/route_guard.tcl)

$(CHANNEL_BUILD)/6_final.odb: $(CHANNEL_KEYS)/finish.key
	$(call channel_stage,finish,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/finish.tcl)

$(CHANNEL_BUILD)/6_final.def $(CHANNEL_BUILD)/6_final.spef $(CHANNEL_BUILD)/6_final.v: $(CHANNEL_BUILD)/6_final.odb

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

$(CHANNEL_BUILD)/6_final.gds: $(CHANNEL_KEYS)/gds.key
	$(call channel_stage,gds,klayout -b -r $(CHANNEL_FLOW)/gds.py \
	  -rd in_def=$(CHANNEL_BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd cells=$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  -rd macros=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	  -rd abstract=$(CHANNEL_FINAL_VIEWS)/dxe_channel.lef)

$(CHANNEL_BUILD)/reports/dxe_channel_route.png: $(CHANNEL_KEYS)/route_image.key
	$(call channel_stage,route_image,$(CHANNEL_ENV) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(CHANNEL_THREADS) -gui -exit $(CHANNEL_FLOW)/route_image.tcl)

# ------------------------------------------------------------
# Views of the partition after the tree
# ------------------------------------------------------------

# The top can start from these while the partition routes. Sign-off
# reads the routed views.
CHANNEL_CTS_VIEWS := $(CHANNEL_BUILD)/cts_views

$(CHANNEL_CTS_VIEWS)/dxe_channel.lef: $(CHANNEL_KEYS)/cts_views.key
	$(call channel_stage,cts_views,for corner in slow typ fast; do \
	  CORNER=$$corner $(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/cts_views.tcl || exit 1; done)

$(CHANNEL_CTS_VIEWS)/dxe_channel_slow.lib $(CHANNEL_CTS_VIEWS)/dxe_channel_typ.lib \
$(CHANNEL_CTS_VIEWS)/dxe_channel_fast.lib: $(CHANNEL_CTS_VIEWS)/dxe_channel.lef

# ------------------------------------------------------------
# Views of the routed partition
# ------------------------------------------------------------

# One corner a session, as for the placed views.
$(CHANNEL_FINAL_VIEWS)/dxe_channel.lef: $(CHANNEL_KEYS)/final_views.key
	$(call channel_stage,final_views,for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS=$(CHANNEL_FINAL_VIEWS) $(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/backend_views.tcl || exit 1; done)

$(CHANNEL_FINAL_VIEWS)/dxe_channel_slow.lib $(CHANNEL_FINAL_VIEWS)/dxe_channel_typ.lib \
$(CHANNEL_FINAL_VIEWS)/dxe_channel_fast.lib: $(CHANNEL_FINAL_VIEWS)/dxe_channel.lef

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

.PHONY: channel-signoff
# Into build/signoff/dxe_channel, where the top's levels check reads it.
channel-signoff: $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_BUILD)/6_final.gds signoff/dxe_channel.toml
	signoff run signoff/dxe_channel.toml -j $(CHANNEL_THREADS)

.PHONY: channel-cts channel-route channel-close channel-guard channel-finish channel-gds channel-final-views
.PHONY: channel-route-png channel-backend channel-cts-views
channel-cts:         $(CHANNEL_BUILD)/4_cts.odb
channel-route:       $(CHANNEL_BUILD)/5_route.odb
channel-close:       $(CHANNEL_BUILD)/5_close.odb
channel-guard:       $(CHANNEL_BUILD)/5_guard.odb
channel-finish:      $(CHANNEL_BUILD)/6_final.odb
channel-gds:         $(CHANNEL_BUILD)/6_final.gds
channel-final-views: $(CHANNEL_FINAL_VIEWS)/dxe_channel.lef
channel-cts-views:   $(CHANNEL_CTS_VIEWS)/dxe_channel.lef
channel-route-png:   $(CHANNEL_BUILD)/reports/dxe_channel_route.png
channel-backend:     channel-gds channel-final-views channel-route-png
