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

# SELF-TEST
# The route check must fail on the routed layout once its router DRC report
# holds one violation, which signoff/pending does not list.
ROUTE_SELFTEST_DIR = $(LAYOUT_DIR)/checks/route_selftest

.PHONY: route-checks-selftest

route-checks-selftest: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(ROUTE_SELFTEST_DIR)
	{ cat $(ROUTE_DRC_REPORT); \
	  printf 'violation type: Metal Spacing\n\tsrcs: net:a net:b\n\tbbox = (1.0000, 1.0000) - (1.0260, 1.0180) on Layer M2\n'; \
	} > $(ROUTE_SELFTEST_DIR)/one_violation.rpt
	$(ROUTE_CHECK_ENV) ROUTE_DRC_REPORT=$(ROUTE_SELFTEST_DIR)/one_violation.rpt \
	  openroad -no_splash -threads 4 -exit checks/route_check.tcl > $(ROUTE_SELFTEST_DIR)/one_violation.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL 1 router DRC violations$$' $(ROUTE_SELFTEST_DIR)/one_violation.log; then \
	    echo "SELFTEST FAIL route_check passed or missed the violation, see $(ROUTE_SELFTEST_DIR)/one_violation.log"; exit 1; \
	  fi
	@echo "selftest: route_check fails on one router DRC violation as it should"
