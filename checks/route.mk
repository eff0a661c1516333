# ROUTED LAYOUT CHECKS
ROUTED_DEF = $(FINAL_RESULTS)/6_final.def
ROUTED_SPEF = $(FINAL_RESULTS)/6_final.spef
ROUTE_DRC_REPORT = $(FINAL_REPORTS)/5_route_drc.rpt
PENDING_FILE = signoff/pending
ROUTE_CHECK_ENV = LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_SPEF=$(ROUTED_SPEF) ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) \
  PENDING_FILE=$(PENDING_FILE) SDC=constraints/func.sdc

.PHONY: route-checks

route-checks: $(FINAL_RESULTS)/6_final.gds
	$(ROUTE_CHECK_ENV) openroad -no_splash -threads 4 -exit checks/route_check.tcl
