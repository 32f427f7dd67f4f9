# ============================================================
# Makefile    Vizela-DXE partition and top flows
# ============================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: FORCE
FORCE:

# A stage is redone when the content of its inputs changes, not their
# dates: every stage output depends on a key file, which stage_key.sh
# rewrites only when the inputs' hashes, the settings or the tools
# differ from the last run.
STAGE_KEY := flow/common/stage_key.sh

# ------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------

CHANNEL_BUILD    ?= build/dxe_channel
CHANNEL_FLOW     := flow/dxe_channel
CHANNEL_SETTINGS := $(CHANNEL_FLOW)/settings.tcl
CHANNEL_THREADS  := 8
CHANNEL_KEYS     := $(CHANNEL_BUILD)/keys
CHANNEL_ORFS     := $(CHANNEL_BUILD)/orfs
CHANNEL_RESULTS  := $(CHANNEL_ORFS)/results/ihp-sg13g2/dxe_channel/base
CHANNEL_VIEWS    := $(CHANNEL_BUILD)/views

include $(CHANNEL_FLOW)/sources.mk

CHANNEL_SDC      := $(wildcard sdc/dxe_channel_*.sdc)
CHANNEL_COMMON   := flow/common/session.tcl $(CHANNEL_SETTINGS) $(CHANNEL_SDC)
CHANNEL_ENV      := BUILD=$(CHANNEL_BUILD) SETTINGS=$(CHANNEL_SETTINGS) THREADS=$(CHANNEL_THREADS) \
                    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
CHANNEL_OPENROAD := $(CHANNEL_ENV) openroad -no_init -no_splash -threads $(CHANNEL_THREADS) -exit

channel_inputs_synth     := $(CHANNEL_RTL) $(CHANNEL_FLOW)/config.mk $(CHANNEL_FLOW)/sources.mk \
                            $(CHANNEL_SDC)
channel_inputs_floorplan := $(CHANNEL_BUILD)/1_synth.odb $(CHANNEL_FLOW)/floorplan.tcl $(CHANNEL_COMMON) \
                            flow/common/macro_feeds.tcl flow/common/spare_cells.tcl
channel_inputs_scan      := $(CHANNEL_BUILD)/2_floorplan.odb $(CHANNEL_FLOW)/scan.tcl $(CHANNEL_COMMON)
channel_inputs_pdn       := $(CHANNEL_BUILD)/2_scan.odb $(CHANNEL_FLOW)/pdn.tcl $(CHANNEL_COMMON)
channel_inputs_place     := $(CHANNEL_BUILD)/2_pdn.odb $(CHANNEL_FLOW)/place.tcl $(CHANNEL_COMMON) \
                            flow/common/scan_chains.tcl flow/common/spare_cells.tcl flow/common/macro_feeds.tcl
channel_inputs_check     := $(CHANNEL_BUILD)/3_place.odb scripts/check_floorplan.tcl $(CHANNEL_SETTINGS)
channel_inputs_image     := $(CHANNEL_BUILD)/3_place.odb $(CHANNEL_FLOW)/image.tcl
channel_inputs_views     := $(CHANNEL_BUILD)/3_place.odb $(CHANNEL_FLOW)/views.tcl $(CHANNEL_COMMON)

.PRECIOUS: $(CHANNEL_KEYS)/%.key
$(CHANNEL_KEYS)/%.key: $$(channel_inputs_$$*) FORCE
	@$(STAGE_KEY) $@ threads=$(CHANNEL_THREADS) -- $(channel_inputs_$*)

# $(call channel_stage,NAME,COMMAND) runs one stage into its log and
# records its run time.
define channel_stage
	@mkdir -p $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports
	@echo "channel $(1): running, log in $(CHANNEL_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) >$(CHANNEL_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(CHANNEL_BUILD)/logs/$(1).log; \
	  echo "channel $(1): failed, see $(CHANNEL_BUILD)/logs/$(1).log"; \
	  exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-10s %6d s\n' $(1) $$seconds >$(CHANNEL_BUILD)/reports/runtime_$(1).txt; \
	echo "channel $(1): done in $$seconds s"
endef

# Synthesis in ORFS, started clean so that its own dates skip nothing.
# ORFS runs as a plain make, so that make -n here starts nothing.
ORFS_MAKE := make --no-print-directory

$(CHANNEL_BUILD)/1_synth.odb: $(CHANNEL_KEYS)/synth.key
	@rm -rf $(CHANNEL_ORFS)
	$(call channel_stage,synth,$(ORFS_MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(CHANNEL_FLOW)/config.mk) WORK_HOME=$(abspath $(CHANNEL_ORFS)) \
	  NUM_CORES=$(CHANNEL_THREADS) synth)
	@cp $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_BUILD)/1_synth.v
	@cp $(CHANNEL_ORFS)/reports/ihp-sg13g2/dxe_channel/base/synth_stat.txt $(CHANNEL_BUILD)/reports/
	@cp $(CHANNEL_RESULTS)/1_synth.odb $@

$(CHANNEL_BUILD)/2_floorplan.odb: $(CHANNEL_KEYS)/floorplan.key
	$(call channel_stage,floorplan,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/floorplan.tcl)

$(CHANNEL_BUILD)/2_scan.odb: $(CHANNEL_KEYS)/scan.key
	$(call channel_stage,scan,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/scan.tcl)

$(CHANNEL_BUILD)/2_pdn.odb: $(CHANNEL_KEYS)/pdn.key
	$(call channel_stage,pdn,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/pdn.tcl)

$(CHANNEL_BUILD)/3_place.odb: $(CHANNEL_KEYS)/place.key
	$(call channel_stage,place,$(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/place.tcl)

$(CHANNEL_BUILD)/reports/check_floorplan.txt: $(CHANNEL_KEYS)/check.key
	$(call channel_stage,check,$(CHANNEL_OPENROAD) scripts/check_floorplan.tcl)

$(CHANNEL_BUILD)/reports/dxe_channel_place.png: $(CHANNEL_KEYS)/image.key
	$(call channel_stage,image,$(CHANNEL_ENV) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(CHANNEL_THREADS) -gui -exit $(CHANNEL_FLOW)/image.tcl)

# Each corner's timing view in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
$(CHANNEL_VIEWS)/dxe_channel.lef: $(CHANNEL_KEYS)/views.key
	$(call channel_stage,views,for corner in slow typ fast; do \
	  CORNER=$$corner $(CHANNEL_OPENROAD) $(CHANNEL_FLOW)/views.tcl || exit 1; done)

$(CHANNEL_VIEWS)/dxe_channel_slow.lib $(CHANNEL_VIEWS)/dxe_channel_typ.lib \
$(CHANNEL_VIEWS)/dxe_channel_fast.lib: $(CHANNEL_VIEWS)/dxe_channel.lef

.PHONY: check-spef-pieces-bad
# The top's last repair stage gives a spare cell whose tied inputs an
# extraction leaves apart from its tie cell a tie of its own; the check
# behind it must find the split net of its bad case.
check-spef-pieces-bad:
	@rc=0; out=$$(python3 flow/common/spef_pieces.py tests/cases/spef_split_net.spef) || rc=$$?; \
	if [ $$rc -ne 1 ] || ! echo "$$out" | grep -q "^net spare_1_low pieces 2$$" \
	    || ! echo "$$out" | grep -q "^  piece 2: spare_1_2/A1 spare_1_2/A2$$"; then \
	  echo "$$out"; echo "check-spef-pieces-bad: the check passed or misread a split net (status $$rc)"; exit 1; fi
	@echo "check-spef-pieces-bad: the check found the split net, as it must"

# The checker must fail on a settings file that breaks two targets.
.PHONY: channel-check-bad
channel-check-bad: $(CHANNEL_BUILD)/3_place.odb
	@mkdir -p $(CHANNEL_BUILD)/logs
	@if SETTINGS_OVERRIDE=tests/cases/check_floorplan_bad.tcl REPORT=$(CHANNEL_BUILD)/logs/check_bad.txt \
	    $(CHANNEL_OPENROAD) scripts/check_floorplan.tcl >$(CHANNEL_BUILD)/logs/check_bad.log 2>&1; then \
	  echo "channel check-bad: the checker passed a bad case"; exit 1; \
	fi
	@grep -q "^FAIL scan_chains" $(CHANNEL_BUILD)/logs/check_bad.log
	@grep -q "^FAIL utilization" $(CHANNEL_BUILD)/logs/check_bad.log
	@echo "channel check-bad: the checker failed the bad case, as it must"

.PHONY: channel-early
channel-early: $(CHANNEL_BUILD)/3_place.odb signoff/dxe_channel.toml
	signoff run signoff/dxe_channel.toml -j $(CHANNEL_THREADS) \
	  --early $(CHANNEL_BUILD)/3_place.odb --out build/signoff_early_channel

.PHONY: channel-synth channel-floorplan channel-scan channel-pdn channel-place
.PHONY: channel-check channel-png channel-views channel clean-channel
channel-synth:     $(CHANNEL_BUILD)/1_synth.odb
channel-floorplan: $(CHANNEL_BUILD)/2_floorplan.odb
channel-scan:      $(CHANNEL_BUILD)/2_scan.odb
channel-pdn:       $(CHANNEL_BUILD)/2_pdn.odb
channel-place:     $(CHANNEL_BUILD)/3_place.odb
channel-check:     $(CHANNEL_BUILD)/reports/check_floorplan.txt channel-check-bad
channel-png:       $(CHANNEL_BUILD)/reports/dxe_channel_place.png
channel-views:     $(CHANNEL_VIEWS)/dxe_channel.lef
channel:           channel-check channel-png channel-views

clean-channel:
	rm -rf $(CHANNEL_BUILD)

# ------------------------------------------------------------
# Top level and models
# ------------------------------------------------------------

include flow/dxe_top/top.mk
-include flow/dxe_channel/backend.mk
include scripts/checks.mk
include scripts/bist_netlist.mk
include flow/reports/reports.mk
-include model/model.mk
include flow/handoff/handoff.mk

# The top reads the partition's abstract and timing views.
top-synth: channel-views

.PHONY: all
all: channel top

# ------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------

# Both levels from the committed files to GDS, the sign-off command at
# each level (the partition's run must be in build/signoff/dxe_channel,
# where the top's levels check reads it), then the project's own checks on the
# final netlists and layouts. The partition's sign-off runs beside the
# top's back end, and the top's sign-off beside the own checks; the kit
# rules and the strict antenna deck run beside both, four threads each.
# Each of those writes its log under build/logs and prints it when it
# ends. A failing step does not stop the later ones, and the exit status
# is 1 if any step failed.
SIGNOFF_NETLISTS := $(CHANNEL_BUILD)/6_final.v $(TOP_BUILD)/6_final.v
SIGNOFF_LOGS     := build/logs

.PHONY: signoff
signoff:
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) channel-backend || status=1; \
	signoff run signoff/dxe_channel.toml -j $(CHANNEL_THREADS) >$(SIGNOFF_LOGS)/signoff_dxe_channel.log 2>&1 & channel=$$!; \
	$(MAKE) top-backend TOP_CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS) || status=1; \
	wait $$channel || status=1; cat $(SIGNOFF_LOGS)/signoff_dxe_channel.log; \
	signoff run signoff/dxe_top.toml -j $(CHANNEL_THREADS) >$(SIGNOFF_LOGS)/signoff_dxe_top.log 2>&1 & top=$$!; \
	$(MAKE) -k check-kit-rules check-kit-rules-bad >$(SIGNOFF_LOGS)/check_kit_rules.log 2>&1 & kit_rules=$$!; \
	$(MAKE) -k check-antenna-strict check-antenna-strict-bad >$(SIGNOFF_LOGS)/check_antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) -k checks checks-layout check-scan-shift-top CHECK_CHANNEL_ODB=$(CHANNEL_BUILD)/6_final.odb \
	  CHECK_TOP_ODB=$(TOP_BUILD)/6_final.odb XPROP_NETLIST="$(SIGNOFF_NETLISTS)" \
	  BIST_TAP_NETLIST="$(SIGNOFF_NETLISTS)" || status=1; \
	$(MAKE) -k check-bist-tap-netlist check-bist-tap-netlist-bad || status=1; \
	wait $$top || status=1; cat $(SIGNOFF_LOGS)/signoff_dxe_top.log; \
	wait $$kit_rules || status=1; cat $(SIGNOFF_LOGS)/check_kit_rules.log; \
	wait $$antenna || status=1; cat $(SIGNOFF_LOGS)/check_antenna_strict.log; \
	$(MAKE) spare-map ir-map || status=1; \
	exit $$status
