# ============================================================
# checks.mk    Simulation and layout checks
# ============================================================

# Each check exits 1 when it finds a fault and 2 when it cannot run.
# A -bad target passes only when its check fails the bad case in
# tests/cases for the expected reason.

CHECK_CHANNEL_BUILD ?= $(if $(CHANNEL_BUILD),$(CHANNEL_BUILD),build/dxe_channel)
CHECK_TOP_BUILD     ?= $(if $(TOP_BUILD),$(TOP_BUILD),build/dxe_top)
CHECK_CHANNEL_ODB   ?= $(CHECK_CHANNEL_BUILD)/3_place.odb
CHECK_CHANNEL_CHAINS = $(CHECK_CHANNEL_BUILD)/reports/scan_chains.txt
CHECK_TOP_ODB       ?= $(CHECK_TOP_BUILD)/placed.odb
CHECK_TOP_CHAINS     = $(CHECK_TOP_BUILD)/reports/scan_chains.txt

# Netlists in place of the RTL: Verilog files, or @FILE for a list.
# The kit's cell and SRAM models are added by the scripts.
XPROP_NETLIST    ?=
BIST_TAP_NETLIST ?=

# ------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------

.PHONY: check-xprop check-xprop-bad
check-xprop:
	scripts/check_xprop $(XPROP_NETLIST)

check-xprop-bad:
	scripts/check_xprop --bad

# ------------------------------------------------------------
# Memory BIST through the TAP
# ------------------------------------------------------------

.PHONY: check-bist-tap check-bist-tap-bad
check-bist-tap:
	scripts/check_bist_tap $(BIST_TAP_NETLIST)

check-bist-tap-bad:
	scripts/check_bist_tap --bad $(BIST_TAP_NETLIST)

# ------------------------------------------------------------
# Top testbench against RTL faults
# ------------------------------------------------------------

# Each fault of tests/cases and the bench runs that must fail on it.
# The unpatched bench must pass the same runs.
BENCH_FAULTS := bench_snap_ack_no_reset.patch:reset_core \
                bench_fail_map_wrong_channel.patch:tap_bist

.PHONY: check-bench-faults
check-bench-faults:
	scripts/check_bench_faults --jobs $(CHECK_THREADS) $(BENCH_FAULTS)

# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------

.PHONY: check-scan-shift check-scan-shift-bad check-scan-shift-top
check-scan-shift: $(CHECK_CHANNEL_ODB)
	scripts/check_scan_shift --odb $(CHECK_CHANNEL_ODB) --report $(CHECK_CHANNEL_CHAINS)

check-scan-shift-bad: $(CHECK_CHANNEL_ODB)
	scripts/check_scan_shift --bad --odb $(CHECK_CHANNEL_ODB) --report $(CHECK_CHANNEL_CHAINS)

# The partitions shift as registers of their reported lengths here,
# which check-scan-shift confirms on the partition's own netlist.
check-scan-shift-top: check-scan-shift
	scripts/check_scan_shift --top dxe_top --odb $(CHECK_TOP_ODB) --odb $(CHECK_CHANNEL_ODB) \
	  --stub dxe_channel=$(CHECK_CHANNEL_CHAINS) \
	  $(foreach first, 0 8 16 24, --report $(CHECK_CHANNEL_CHAINS)@$(first)) \
	  --report $(CHECK_TOP_CHAINS)

# ------------------------------------------------------------
# Layout checks: inputs
# ------------------------------------------------------------

# The final databases, netlists and parasitics of both levels. A
# sign-off run's OUT/layout/final.v and OUT/parasitics/CORNER.spef can
# be named in their place.
CHECK_BUILD             := build/checks
CHECK_THREADS           := 3
CHECK_CORNERS           ?= slow fast
CHECK_MODES             ?= func scan_shift mbist
CHECK_CHANNEL_FINAL     ?= $(CHECK_CHANNEL_BUILD)/6_final.odb
CHECK_TOP_FINAL         ?= $(CHECK_TOP_BUILD)/6_final.odb
CHECK_CHANNEL_NETLIST   ?= $(CHECK_CHANNEL_BUILD)/6_final.v
CHECK_TOP_NETLIST       ?= $(CHECK_TOP_BUILD)/6_final.v
CHECK_CHANNEL_SPEF_slow ?= $(CHECK_CHANNEL_BUILD)/6_final.spef
CHECK_CHANNEL_SPEF_fast ?= $(CHECK_CHANNEL_BUILD)/6_final.spef
CHECK_TOP_SPEF_slow     ?= $(CHECK_TOP_BUILD)/6_final.spef
CHECK_TOP_SPEF_fast     ?= $(CHECK_TOP_BUILD)/6_final.spef
CHECK_CLOCK_TREE_BUILT  ?= 1

# Power comes from a record of the workload run on the final netlists
# (SAIF or VCD), under the scope of each level. An empty CHECK_ACTIVITY
# in an estimate run takes random data at the inputs instead.
CHECK_ACTIVITY          ?= $(CHECK_BUILD)/activity/workload.saif
CHECK_CHANNEL_SCOPE     ?= dut/u_ch0
CHECK_TOP_SCOPE         ?= dut
CHECK_SUPPLY_TAPS       ?= $(CHECK_TOP_BUILD)/reports/supply_taps.txt
CHECK_CHANNEL_VIEW      ?= $(CHECK_CHANNEL_BUILD)/final_views/dxe_channel_typ.lib

# With CHECK_ESTIMATE=1 the databases stand in for the final files.
# Netlists are written from them and the wires are estimated from the
# placement, so every figure is an estimate. The netlists for activity
# keep the databases' net names.
CHECK_ESTIMATE          ?= 0
CHECK_ESTIMATES         := $(CHECK_BUILD)/estimate
CHECK_ACTIVITY_CHANNEL   = $(CHECK_CHANNEL_NETLIST)
CHECK_ACTIVITY_TOP       = $(CHECK_TOP_NETLIST)
ifeq ($(CHECK_ESTIMATE),1)
CHECK_CHANNEL_NETLIST   := $(CHECK_ESTIMATES)/dxe_channel.v
CHECK_TOP_NETLIST       := $(CHECK_ESTIMATES)/dxe_top.v
CHECK_ACTIVITY_CHANNEL   = $(CHECK_ESTIMATES)/dxe_channel_odb.v
CHECK_ACTIVITY_TOP       = $(CHECK_ESTIMATES)/dxe_top_odb.v
CHECK_CHANNEL_SPEF_slow := $(CHECK_ESTIMATES)/dxe_channel.spef
CHECK_CHANNEL_SPEF_fast := $(CHECK_ESTIMATES)/dxe_channel.spef
CHECK_TOP_SPEF_slow     := $(CHECK_ESTIMATES)/dxe_top.spef
CHECK_TOP_SPEF_fast     := $(CHECK_ESTIMATES)/dxe_top.spef
endif

CHECK_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# standard cells and SRAMs from the kit, as sign-off and the flow read
# them (standard cells revision 0.1.4)
CHECK_TYP_LIBS := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA      := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# $(call check_session,REPORT,COMMAND) runs one session of a check, with
# its output in REPORT's .log. The word on the last line of REPORT must
# agree with the exit status (PASS 0, FAIL 1, ERROR 2), or the session
# counts as an error, which covers a crash or a report cut short. The
# shell variable worst keeps the highest status so far.
define check_session
rm -f $(1); status=0; $(2) >$(basename $(1)).log 2>&1 || status=$$?; \
word=$$(tail -n 1 $(1) 2>/dev/null | grep -o ': [A-Z]*' | head -n 1 || true); \
case "$$status$$word" in \
  "0: PASS"|"1: FAIL"|"2: ERROR") cat $(1) ;; \
  *) echo "$(1): status $$status without its verdict, see $(basename $(1)).log"; status=2 ;; \
esac; \
if [ $$status -gt $$worst ]; then worst=$$status; fi;
endef

# $(call check_bad,REPORT,PATTERN) passes when the session failed and
# its report holds PATTERN, the expected reason.
define check_bad
if [ $$worst -eq 0 ]; then echo "$(1): the check passed a bad case"; exit 1; fi; \
if ! grep -q '$(2)' $(1); then echo "$(1): failed, but not on '$(2)'"; exit 1; fi; \
echo "$(1): the check failed the bad case, as it must"
endef

# Netlists and estimated parasitics from the databases, for a run with
# CHECK_ESTIMATE=1. The databases are not prerequisites, because make
# would rebuild them through the flow's own rules.
.PHONY: check-estimates
check-estimates:
	@mkdir -p $(CHECK_ESTIMATES)
	ODB=$(CHECK_CHANNEL_FINAL) OUTPUT=$(CHECK_ESTIMATES)/dxe_channel LIBS="$(CHECK_TYP_LIBS)" \
	  $(CHECK_OPENROAD) scripts/estimate_parasitics.tcl >$(CHECK_ESTIMATES)/dxe_channel.log 2>&1
	ODB=$(CHECK_TOP_FINAL) OUTPUT=$(CHECK_ESTIMATES)/dxe_top LIBS="$(CHECK_TYP_LIBS)" \
	  $(CHECK_OPENROAD) scripts/estimate_parasitics.tcl >$(CHECK_ESTIMATES)/dxe_top.log 2>&1

# $(call flat_inputs,CORNER) names the flat session's inputs.
flat_inputs = CORNER=$(1) CHANNEL_NETLIST=$(CHECK_CHANNEL_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
              CHANNEL_SPEF=$(CHECK_CHANNEL_SPEF_$(1)) TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) \
              ESTIMATE=$(CHECK_ESTIMATE) CLOCK_TREE_BUILT=$(CHECK_CLOCK_TREE_BUILT)

# ------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------

# One sta session for each mode and corner
.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing:
	@mkdir -p $(CHECK_BUILD)/flat_timing; worst=0; \
	$(foreach corner, $(CHECK_CORNERS), $(foreach mode, $(CHECK_MODES), \
	  $(call check_session,$(CHECK_BUILD)/flat_timing/$(mode)_$(corner).txt, \
	    $(call flat_inputs,$(corner)) MODE=$(mode) REPORT=$(CHECK_BUILD)/flat_timing/$(mode)_$(corner).txt \
	    $(CHECK_STA) scripts/check_flat_timing.tcl))) \
	exit $$worst

check-flat-timing-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/flat_timing.txt, \
	  $(call flat_inputs,slow) MODE=func REPORT=$(CHECK_BUILD)/bad/flat_timing.txt \
	  CHECK_OVERRIDE=tests/cases/flat_timing_bad.tcl $(CHECK_STA) scripts/check_flat_timing.tcl) \
	$(call check_bad,$(CHECK_BUILD)/bad/flat_timing.txt,without parasitics)

# ------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------

.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree:
	@mkdir -p $(CHECK_BUILD)/clock_tree; worst=0; \
	$(foreach corner, $(CHECK_CORNERS), \
	  $(call check_session,$(CHECK_BUILD)/clock_tree/$(corner).txt, \
	    $(call flat_inputs,$(corner)) REPORT=$(CHECK_BUILD)/clock_tree/$(corner).txt \
	    $(CHECK_STA) scripts/check_clock_tree.tcl)) \
	exit $$worst

check-clock-tree-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/clock_tree.txt, \
	  $(call flat_inputs,slow) REPORT=$(CHECK_BUILD)/bad/clock_tree.txt \
	  CHECK_OVERRIDE=tests/cases/clock_tree_bad.tcl $(CHECK_STA) scripts/check_clock_tree.tcl) \
	$(call check_bad,$(CHECK_BUILD)/bad/clock_tree.txt,^FAIL skew)

# ------------------------------------------------------------
# Utilization, spare cells and decap
# ------------------------------------------------------------

.PHONY: check-physical check-physical-bad
check-physical:
	@mkdir -p $(CHECK_BUILD)/physical; worst=0; \
	$(call check_session,$(CHECK_BUILD)/physical/dxe_channel.txt, \
	  LEVEL=dxe_channel ODB=$(CHECK_CHANNEL_FINAL) REPORT=$(CHECK_BUILD)/physical/dxe_channel.txt \
	  $(CHECK_OPENROAD) scripts/check_physical.tcl) \
	$(call check_session,$(CHECK_BUILD)/physical/dxe_top.txt, \
	  LEVEL=dxe_top ODB=$(CHECK_TOP_FINAL) REPORT=$(CHECK_BUILD)/physical/dxe_top.txt \
	  $(CHECK_OPENROAD) scripts/check_physical.tcl) \
	exit $$worst

check-physical-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/physical.txt, \
	  LEVEL=dxe_channel ODB=$(CHECK_CHANNEL_FINAL) REPORT=$(CHECK_BUILD)/bad/physical.txt \
	  CHECK_OVERRIDE=tests/cases/physical_bad.tcl $(CHECK_OPENROAD) scripts/check_physical.tcl) \
	$(call check_bad,$(CHECK_BUILD)/bad/physical.txt,^FAIL spare_reach)

# ------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------

# The workload run on both netlists, recorded over its peak window
.PHONY: check-activity
check-activity:
	scripts/workload_activity --channel $(CHECK_ACTIVITY_CHANNEL) --top $(CHECK_ACTIVITY_TOP) \
	  --out $(CHECK_BUILD)/activity --jobs $(CHECK_THREADS)

# The partition is analysed first. The top takes its power for each
# partition instance and adds its drop to the top's own.
check_ir_inputs = SPEF=$(if $(filter 1,$(CHECK_ESTIMATE)),,$(CHECK_$(1)_SPEF_typ)) \
                  ACTIVITY=$(CHECK_ACTIVITY) ESTIMATE=$(CHECK_ESTIMATE) FLOW_HOME=$(FLOW_HOME)
CHECK_CHANNEL_SPEF_typ ?= $(CHECK_CHANNEL_BUILD)/6_final.spef
CHECK_TOP_SPEF_typ     ?= $(CHECK_TOP_BUILD)/6_final.spef

.PHONY: check-ir check-ir-bad
check-ir:
	@mkdir -p $(CHECK_BUILD)/ir; worst=0; \
	$(call check_session,$(CHECK_BUILD)/ir/dxe_channel.txt, \
	  LEVEL=dxe_channel ODB=$(CHECK_CHANNEL_FINAL) SDC=sdc/dxe_channel_func.sdc \
	  LIBS="$(CHECK_TYP_LIBS)" ACTIVITY_SCOPE=$(CHECK_CHANNEL_SCOPE) $(call check_ir_inputs,CHANNEL) \
	  REPORT=$(CHECK_BUILD)/ir/dxe_channel.txt $(CHECK_OPENROAD) scripts/check_ir.tcl) \
	if [ $$worst -eq 0 ]; then \
	$(call check_session,$(CHECK_BUILD)/ir/dxe_top.txt, \
	  LEVEL=dxe_top ODB=$(CHECK_TOP_FINAL) SDC=sdc/dxe_top_func.sdc VSRC=$(CHECK_SUPPLY_TAPS) \
	  LIBS="$(CHECK_TYP_LIBS) $(CHECK_CHANNEL_VIEW)" ACTIVITY_SCOPE=$(CHECK_TOP_SCOPE) \
	  CHANNEL_REPORT=$(CHECK_BUILD)/ir/dxe_channel.txt $(call check_ir_inputs,TOP) \
	  REPORT=$(CHECK_BUILD)/ir/dxe_top.txt $(CHECK_OPENROAD) scripts/check_ir.tcl) \
	fi; \
	exit $$worst

# The top's session alone, on the partition's figures from check-ir
check-ir-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/ir.txt, \
	  LEVEL=dxe_top ODB=$(CHECK_TOP_FINAL) SDC=sdc/dxe_top_func.sdc VSRC=$(CHECK_SUPPLY_TAPS) \
	  LIBS="$(CHECK_TYP_LIBS) $(CHECK_CHANNEL_VIEW)" ACTIVITY_SCOPE=$(CHECK_TOP_SCOPE) \
	  CHANNEL_REPORT=$(CHECK_BUILD)/ir/dxe_channel.txt $(call check_ir_inputs,TOP) \
	  CHECK_OVERRIDE=tests/cases/ir_bad.tcl REPORT=$(CHECK_BUILD)/bad/ir.txt \
	  $(CHECK_OPENROAD) scripts/check_ir.tcl) \
	$(call check_bad,$(CHECK_BUILD)/bad/ir.txt,^FAIL VDD_drop)

# ------------------------------------------------------------
# Kit rules that sign-off leaves out
# ------------------------------------------------------------

# The final GDS of both levels, fill and partitions merged in
CHECK_CHANNEL_GDS ?= $(CHECK_CHANNEL_BUILD)/6_final.gds
CHECK_TOP_GDS     ?= $(CHECK_TOP_BUILD)/6_final.gds
CHECK_KIT_THREADS := 4
PYTHON_EXE        ?= python3

# $(call kit_rules,LEVEL,GDS) runs the filler rules and the main deck's
# filler and recommended tables over the die, and the rest of the extra
# deck on windows round the die's and the macros' edges.
kit_rules = $(call check_session,$(CHECK_BUILD)/kit_rules/$(1).txt, \
              $(PYTHON_EXE) scripts/check_kit_rules --level $(1) --gds $(2) --threads $(CHECK_KIT_THREADS) \
              --out $(CHECK_BUILD)/kit_rules/$(1) --report $(CHECK_BUILD)/kit_rules/$(1).txt)

.PHONY: check-kit-rules check-kit-rules-bad
check-kit-rules:
	@mkdir -p $(CHECK_BUILD)/kit_rules; worst=0; \
	$(call kit_rules,dxe_channel,$(CHECK_CHANNEL_GDS)) \
	$(call kit_rules,dxe_top,$(CHECK_TOP_GDS)) \
	exit $$worst

check-kit-rules-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/kit_rules.txt, \
	  $(PYTHON_EXE) scripts/check_kit_rules --bad --threads $(CHECK_KIT_THREADS) \
	  --out $(CHECK_BUILD)/bad/kit_rules --report $(CHECK_BUILD)/bad/kit_rules.txt) \
	exit $$worst

# ------------------------------------------------------------
# Antennas, diodes counted by layer
# ------------------------------------------------------------

# The databases name the nets; the top's look-up goes on into the
# partition for a gate inside it.
antenna_strict = $(call check_session,$(CHECK_BUILD)/antenna_strict/$(1).txt, \
                   $(PYTHON_EXE) scripts/check_antenna_strict --level $(1) --gds $(2) --odb $(3) $(4) \
                   --threads $(CHECK_KIT_THREADS) --out $(CHECK_BUILD)/antenna_strict/$(1) \
                   --report $(CHECK_BUILD)/antenna_strict/$(1).txt)

.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict:
	@mkdir -p $(CHECK_BUILD)/antenna_strict; worst=0; \
	$(call antenna_strict,dxe_channel,$(CHECK_CHANNEL_GDS),$(CHECK_CHANNEL_FINAL)) \
	$(call antenna_strict,dxe_top,$(CHECK_TOP_GDS),$(CHECK_TOP_FINAL),--block dxe_channel=$(CHECK_CHANNEL_FINAL)) \
	exit $$worst

check-antenna-strict-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/antenna_strict.txt, \
	  $(PYTHON_EXE) scripts/check_antenna_strict --bad --threads $(CHECK_KIT_THREADS) \
	  --out $(CHECK_BUILD)/bad/antenna_strict --report $(CHECK_BUILD)/bad/antenna_strict.txt) \
	exit $$worst

# The antenna stage's layer reading (flow/dxe_top/antenna_layers.py) on
# routed rows whose gates it must flag or pass
# (tests/cases/antenna_layers_case.py).
.PHONY: check-antenna-layers-bad
check-antenna-layers-bad:
	@mkdir -p $(CHECK_BUILD)/bad; worst=0; \
	$(call check_session,$(CHECK_BUILD)/bad/antenna_layers.txt, \
	  scripts/check_antenna_layers $(CHECK_BUILD)/bad/antenna_layers $(CHECK_BUILD)/bad/antenna_layers.txt) \
	exit $$worst

.PHONY: checks-layout
checks-layout: check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad \
               check-physical check-physical-bad check-activity check-ir check-ir-bad

# ------------------------------------------------------------
# All
# ------------------------------------------------------------

.PHONY: checks
checks: check-xprop check-xprop-bad check-bist-tap check-bist-tap-bad check-bench-faults \
        check-scan-shift check-scan-shift-bad
