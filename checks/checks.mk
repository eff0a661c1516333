# OWN CHECKS ON THE PLACED LAYOUT
PLACED_DEF = $(RESULTS)/3_place.def
CHECK_ENV = LAYOUT_DEF=$(PLACED_DEF) OUTLINE_FILE=$(OUTLINE_FILE)

.PHONY: checks checks-selftest early model-test bench-signoff ci

checks: $(PLACED_DEF)
	$(CHECK_ENV) openroad -no_splash -exit checks/floorplan_check.tcl
	$(CHECK_ENV) openroad -no_splash -exit checks/box_report.tcl
	$(CHECK_ENV) openroad -no_splash -exit checks/vt_share.tcl

checks-selftest: $(PLACED_DEF)
	$(CHECK_ENV) tclsh checks/selftest.tcl

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run signoff/woodpecker_tsr.toml --early $(PLACED_DEF)

bench-signoff:
	signoff run signoff/woodpecker_tsr.toml --only lock,design,bench,mutants

model-test:
	cd model && python3 -m unittest discover -s .

# The landing test: bench and mutants, the model, the flow at full size
# through placement, the constraints before routing, and the own checks.
ci: bench-signoff model-test place early checks checks-selftest
