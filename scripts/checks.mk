# ============================================================
# checks.mk    Scan, four-state and BIST simulation checks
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
# All
# ------------------------------------------------------------

.PHONY: checks
checks: check-xprop check-xprop-bad check-bist-tap check-bist-tap-bad \
        check-scan-shift check-scan-shift-bad
