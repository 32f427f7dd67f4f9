# ============================================================
# bist_netlist.mk    Memory BIST through the TAP on final netlists
# ============================================================

# The top's final netlist is linked with the partition's, and the kit's
# cell and SRAM models are added by the script. The netlists are not
# prerequisites, because make would rebuild them through the flow's
# own rules.
BIST_NETLIST_TOP     ?= $(CHECK_TOP_BUILD)/6_final.v
BIST_NETLIST_CHANNEL ?= $(CHECK_CHANNEL_BUILD)/6_final.v
BIST_NETLIST_WORK    ?= $(CHECK_BUILD)/bist_tap_netlist
BIST_NETLIST_CASES   := shadow_bit shadow_cells log_cells
BIST_NETLIST_BAD     := $(BIST_NETLIST_CASES:%=check-bist-tap-netlist-bad-%)

.PHONY: check-bist-tap-netlist check-bist-tap-netlist-bad $(BIST_NETLIST_BAD)
check-bist-tap-netlist:
	scripts/check_bist_tap --work $(BIST_NETLIST_WORK) $(BIST_NETLIST_TOP) $(BIST_NETLIST_CHANNEL)

# Stuck cells in one shadow SRAM, in half the shadow SRAMs and in two
# log SRAMs. Each run must fail on exactly those SRAMs.
check-bist-tap-netlist-bad: $(BIST_NETLIST_BAD)

$(BIST_NETLIST_BAD): check-bist-tap-netlist-bad-%:
	scripts/check_bist_tap --bad --case $* --work $(BIST_NETLIST_WORK) \
	  $(BIST_NETLIST_TOP) $(BIST_NETLIST_CHANNEL)
