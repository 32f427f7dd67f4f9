# ============================================================
# reports.mk    Spare-cell map and IR map of both levels
# ============================================================

# The maps read the final databases that the layout checks read, and
# the IR map reads check-ir's results rather than analysing again, so
# run check-ir on the same databases first. The databases are not
# prerequisites, because make would rebuild them through the flow.
REPORTS_BUILD          ?= build/reports
REPORT_CHANNEL_ODB     ?= $(or $(CHECK_CHANNEL_FINAL),build/dxe_channel/6_final.odb)
REPORT_TOP_ODB         ?= $(or $(CHECK_TOP_FINAL),build/dxe_top/6_final.odb)
REPORT_IR_CHECK        ?= $(or $(CHECK_BUILD),build/checks)/ir
REPORT_CHANNEL_SIGNOFF ?= build/signoff/dxe_channel/report.json
REPORT_TOP_SIGNOFF     ?= build/signoff/dxe_top/report.json
REPORT_OPENROAD        := openroad -no_init -no_splash -threads 1 -exit

# ------------------------------------------------------------
# Spare-cell map
# ------------------------------------------------------------

.PHONY: spare-map
spare-map:
	LEVEL=dxe_channel ODB=$(REPORT_CHANNEL_ODB) OUTPUT=$(REPORTS_BUILD)/dxe_channel \
	  $(REPORT_OPENROAD) flow/reports/spare_map.tcl
	LEVEL=dxe_top ODB=$(REPORT_TOP_ODB) OUTPUT=$(REPORTS_BUILD)/dxe_top \
	  $(REPORT_OPENROAD) flow/reports/spare_map.tcl

# ------------------------------------------------------------
# IR map
# ------------------------------------------------------------

.PHONY: ir-map
ir-map:
	python3 flow/reports/ir_map.py --level dxe_channel --check $(REPORT_IR_CHECK) \
	  --signoff $(REPORT_CHANNEL_SIGNOFF) --out $(REPORTS_BUILD)/dxe_channel
	python3 flow/reports/ir_map.py --level dxe_top --check $(REPORT_IR_CHECK) \
	  --signoff $(REPORT_TOP_SIGNOFF) --out $(REPORTS_BUILD)/dxe_top
