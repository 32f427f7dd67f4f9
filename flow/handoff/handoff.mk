# ============================================================
# handoff.mk    Hand-off views of the partition and the top
# ============================================================

# The views are written from each level's final database. HANDOFF_*
# names other database folders, for views of an earlier run.
HANDOFF_OUT           ?= build/handoff
HANDOFF_CHANNEL_BUILD ?= $(CHANNEL_BUILD)
HANDOFF_TOP_BUILD     ?= $(TOP_BUILD)
HANDOFF_THREADS       ?= 8
HANDOFF_FLOW          := flow/handoff
HANDOFF_OPENROAD      := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PARTITION     := PARTITION_VIEWS=$(HANDOFF_OUT)/dxe_channel

# $(call handoff_step,LEVEL,LOG,COMMAND) runs one step into its log.
define handoff_step
	@echo "handoff $(1): $(2), log in $(HANDOFF_OUT)/$(1)/logs/$(2).log"
	@if ! ( $(3) ) >$(HANDOFF_OUT)/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 20 $(HANDOFF_OUT)/$(1)/logs/$(2).log; \
	  echo "handoff $(1): $(2) failed"; \
	  exit 1; \
	fi
endef

# $(call handoff_level,LEVEL,DATABASE,VARIABLES) writes every view of
# one level. Each corner's timing model and each mode's SDC at each
# corner is written in a session of its own.
define handoff_level
	@rm -rf $(HANDOFF_OUT)/$(1)
	@mkdir -p $(HANDOFF_OUT)/$(1)/logs
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	$(call handoff_step,$(1),views,env LEVEL=$(1) DATABASE=$(2) OUT=$(HANDOFF_OUT)/$(1) THREADS=$(HANDOFF_THREADS) $(3) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/views.tcl)
	$(call handoff_step,$(1),timing_models,for corner in slow typ fast; do \
	  env LEVEL=$(1) DATABASE=$(2) OUT=$(HANDOFF_OUT)/$(1) THREADS=$(HANDOFF_THREADS) CORNER=$$corner $(3) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/timing_model.tcl || exit 1; done)
	$(call handoff_step,$(1),sdc,for mode in func scan_shift mbist; do for corner in slow typ fast; do \
	  env LEVEL=$(1) DATABASE=$(2) OUT=$(HANDOFF_OUT)/$(1) THREADS=$(HANDOFF_THREADS) MODE=$$mode CORNER=$$corner $(3) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/mode_sdc.tcl || exit 1; done; done)
endef

# $(call handoff_readback,LEVEL,VARIABLES) reads the views back into
# fresh sessions: the abstract, the models and the LVS netlist, then
# the netlist linked in each mode at each corner.
define handoff_readback
	@rm -f $(HANDOFF_OUT)/$(1)/readback.txt
	$(call handoff_step,$(1),readback,env LEVEL=$(1) OUT=$(HANDOFF_OUT)/$(1) THREADS=$(HANDOFF_THREADS) STEP=views $(2) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/readback.tcl && \
	  for mode in func scan_shift mbist; do for corner in slow typ fast; do \
	  env LEVEL=$(1) OUT=$(HANDOFF_OUT)/$(1) THREADS=$(HANDOFF_THREADS) STEP=netlist MODE=$$mode CORNER=$$corner $(2) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/readback.tcl || exit 1; done; done)
endef

HANDOFF_SCRIPTS := $(HANDOFF_FLOW)/setup.tcl $(HANDOFF_FLOW)/views.tcl $(HANDOFF_FLOW)/timing_model.tcl \
                   $(HANDOFF_FLOW)/mode_sdc.tcl $(HANDOFF_FLOW)/readback.tcl

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

# Both levels' final databases first, built as make signoff builds
# them, then the views. handoff-views alone starts from the databases
# that are there and runs no stage of the flow.
.PHONY: handoff handoff-views handoff-channel handoff-top
handoff:
	$(MAKE) channel-backend
	$(MAKE) top-backend TOP_CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS)
	$(MAKE) handoff-views

handoff-channel: $(HANDOFF_SCRIPTS)
	$(call handoff_level,dxe_channel,$(HANDOFF_CHANNEL_BUILD))

handoff-top: handoff-channel
	$(call handoff_level,dxe_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_PARTITION))

handoff-views: handoff-top
	$(call handoff_readback,dxe_channel)
	$(call handoff_readback,dxe_top,$(HANDOFF_PARTITION))
	@cat $(HANDOFF_OUT)/dxe_channel/readback.txt $(HANDOFF_OUT)/dxe_top/readback.txt
