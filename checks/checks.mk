# DESIGN
# Every check takes the design's top, lanes and instance prefix from its
# settings (flow/designs/), and the sign-off configuration of its top.
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

# The bench's defines, as the design description lists them for the
# sign-off's bench runs, and the design's sources outside rtl/, where the
# simulator's search for modules does not look.
DESIGN_JSON := $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG))
BENCH_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' $(DESIGN_JSON))
BENCH_EXTRA_RTL = $(filter-out $(wildcard rtl/*.sv),$(DESIGN_RTL))

# OWN CHECKS ON THE PLACED LAYOUT
PLACED_DEF = $(RESULTS)/3_place.def
CHECK_ENV = LAYOUT_DEF=$(PLACED_DEF) OUTLINE_FILE=$(OUTLINE_FILE)

.PHONY: checks checks-selftest early model-test bench-signoff sim-fourstate reset-random ci

# The placed DEF is written with the placed database.
$(PLACED_DEF): $(RESULTS)/3_place.odb ;

checks: $(PLACED_DEF)
	$(CHECK_ENV) openroad -no_splash -exit checks/floorplan_check.tcl
	$(CHECK_ENV) openroad -no_splash -exit checks/box_report.tcl
	$(CHECK_ENV) openroad -no_splash -exit checks/vt_share.tcl

checks-selftest: $(PLACED_DEF)
	$(CHECK_ENV) SELFTEST_DIR=$(LAYOUT_DIR)/checks/selftest tclsh checks/selftest.tcl

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out $(BUILD_DIR)/signoff_early

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD_DIR)/signoff_bench

# The bench's core clock, which the sign-off takes from the design
# description.
BENCH_PERIOD = +period_ns=$(shell awk 'BEGIN {printf "%.4f", $(CORE_PERIOD_PS) / 1000}')

# One bench run in the four-state simulator, with the tests' data.
TEST ?= workload
sim-fourstate:
	$(call fourstate-sim,+test=$(TEST) $(BENCH_PERIOD),$(BENCH_DEFINES),$(BENCH_EXTRA_RTL))

# The reset runs, each from several random start states of the design. The
# seed also moves the bench's own draws, such as the phase of each reset.
RESET_RUNS = reset_core reset_apb reset_both stats_reset stats_window status_core status_apb status_both
RESET_SEEDS = 1 2 3 4
RESET_DIR = $(BUILD_DIR)/reset_random

reset-random:
	mkdir -p $(RESET_DIR)
	status=0; \
	for seed in $(RESET_SEEDS); do \
	  for run in $(RESET_RUNS); do \
	    log=$(RESET_DIR)/$$run.$$seed.log; \
	    if $(call random-start-sim,$$seed,+test=$$run +seed=$$seed $(BENCH_PERIOD),$(BENCH_DEFINES),$(BENCH_EXTRA_RTL)) > $$log 2>&1 \
	        && tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	      echo "$$run from random start $$seed: pass"; \
	    else \
	      echo "$$run from random start $$seed: FAIL, see $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

model-test:
	cd model && python3 -m unittest discover -s .

# OWN CHECKS ON THE ROUTED LAYOUT
# Placement box and SLVT share of the final layout, and the clock insertion,
# skew and port registers' arrivals at both corners, from the extracted
# parasitics.
FINAL_DEF = $(FINAL_RESULTS)/6_final.def
FINAL_ENV = LAYOUT_DEF=$(FINAL_DEF) OUTLINE_FILE=$(OUTLINE_FILE)

.PHONY: final-checks spare-check

# Spare islands within 30 um of every point of the rows.
spare-check: $(FINAL_RESULTS)/6_final.gds
	$(FINAL_ENV) openroad -no_splash -exit checks/spare_check.tcl

final-checks: $(FINAL_RESULTS)/6_final.gds spare-check
	mkdir -p $(LAYOUT_DIR)/checks
	$(FINAL_ENV) openroad -no_splash -exit checks/box_report.tcl | tee $(LAYOUT_DIR)/checks/box_report.log
	$(FINAL_ENV) openroad -no_splash -exit checks/vt_share.tcl | tee $(LAYOUT_DIR)/checks/vt_share.log
	for corner in SS FF; do \
	  $(FINAL_ENV) SPEF=$(FINAL_RESULTS)/6_final.spef SDC=constraints/func.sdc CORNER=$$corner \
	    openroad -no_splash -threads $(NUM_CORES) -exit checks/clock_report.tcl > $(LAYOUT_DIR)/checks/clock_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(clk|pclk|FAIL|CHECK)' $(LAYOUT_DIR)/checks/clock_$$corner.log | grep -v ' offset '; \
	  test $$status -eq 0 || exit 1; \
	done

# Hold buffers by endpoint class at FF, on the final layout's parasitics.
.PHONY: hold-buffers
hold-buffers: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_DIR)/checks
	$(FINAL_ENV) SPEF=$(FINAL_RESULTS)/6_final.spef SDC=constraints/func.sdc CORNER=FF \
	  openroad -no_splash -threads 4 -exit checks/hold_buffers.tcl > $(LAYOUT_DIR)/checks/hold_buffers.log 2>&1; \
	  status=$$?; sed -n '/^HOLD/,$$p' $(LAYOUT_DIR)/checks/hold_buffers.log; exit $$status

# SIGN-OFF RUN
# Rebuilds to the GDS, builds the hand-off views, whose committed pin order
# the sign-off command compares, runs the sign-off command, then the own
# scripts on the final netlist and layout. Every step runs, and the target
# fails at the end if any of them failed.
.PHONY: signoff

signoff: $(FINAL_RESULTS)/6_final.gds $(SYNTH_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_RUN_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory netlist-sims || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	exit $$status

# LANDING TEST
# Each design in a make of its own: bench, mutants and coverage on its own
# configuration, the layout built through placement with the constraints
# checked before routing and the own checks of the floorplan, then routed at
# full size and closed, with the checks of the routed layout and its spares,
# and the proof that the final netlist equals the RTL, with the layout
# checks' self-test. Both designs run the reset runs from random starts. The
# two-lane block also runs the model's tests, and the derivative the route
# check's self-test. Each step is timed, and a design stops at its first
# failing step. With make -j 2 the two designs run side by side.
CI_DESIGNS = woodpecker_tsr woodpecker_tsr_8k60
CI_STEPS_woodpecker_tsr = bench-signoff reset-random model-test place early checks checks-selftest route-checks spare-check \
  equivalence
CI_STEPS_woodpecker_tsr_8k60 = bench-signoff reset-random place early checks checks-selftest route-checks \
  route-checks-selftest spare-check equivalence

.PHONY: ci-design $(addprefix ci-,$(CI_DESIGNS))
ci: $(addprefix ci-,$(CI_DESIGNS))

$(addprefix ci-,$(CI_DESIGNS)): ci-%:
	$(MAKE) --no-print-directory DESIGN=$* ci-design

ci-design:
	design_start=$$(date +%s); \
	for step in $(CI_STEPS_$(DESIGN)); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "landing test of $(DESIGN): $$step FAILED"; exit 1; }; \
	  echo "landing test of $(DESIGN): $$step passed in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "landing test of $(DESIGN): passed in $$(( $$(date +%s) - design_start )) s"

# DROP-IN CHECK
# Release 1.3's final layout is rebuilt from its tag in a folder of its own,
# and the sign-off's frozen check holds release 2.0's outline, pins and pin
# order to it (signoff/dropin.toml).
RELEASE_1_3_SOURCE = $(BUILD_DIR)/release_1_3_source
RELEASE_1_3_BUILD ?= $(abspath $(BUILD_DIR))/release_1_3
DROPIN_OUT = $(BUILD_DIR)/signoff_dropin

.PHONY: dropin
dropin: $(FINAL_RESULTS)/6_final.gds
	test "$(DESIGN_TOP)" = woodpecker_tsr || { echo "release 1.3 is a drop-in for the two-lane block only"; exit 1; }
	rm -rf $(RELEASE_1_3_SOURCE)
	mkdir -p $(RELEASE_1_3_SOURCE)
	git archive release-1.3 | tar -x -C $(RELEASE_1_3_SOURCE)
	$(MAKE) --no-print-directory -C $(RELEASE_1_3_SOURCE) metal BUILD_DIR=$(RELEASE_1_3_BUILD)
	signoff run signoff/dropin.toml --only frozen -v --out $(DROPIN_OUT) -D release_1_3=$(RELEASE_1_3_BUILD)

# ENDPOINT TABLES
# Failing endpoints by unit, class and stage, worst slack by unit and the
# accumulate loop's path, at SS with the functional constraints: on the
# final layout with a sign-off run's extracted parasitics, and on release
# 1.3's final layout (make dropin builds it) with its own release run's.
ENDPOINT_TABLES = $(BUILD_DIR)/timing
RELEASE_1_3_SPEF ?= $(RELEASE_1_3_BUILD)/signoff/woodpecker_tsr/parasitics/SS.spef
endpoint-table = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS SDC=constraints/func.sdc OUT_DIR=$(1) LABEL="$(2)" \
  LAYOUT_DEF=$(3) SPEF=$(4) $(LAYOUT_SCRIPT) -threads 4 flow/endpoints.tcl > $(1).log 2>&1 \
  || { tail -20 $(1).log; exit 1; }; cat $(1)/summary_SS.txt

.PHONY: endpoint-tables endpoint-tables-1-3
endpoint-tables: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(ENDPOINT_TABLES)
	$(call endpoint-table,$(ENDPOINT_TABLES)/final,final layout,$(FINAL_DEF),$(SIGNOFF_RUN_DIR)/parasitics/SS.spef)

endpoint-tables-1-3:
	mkdir -p $(ENDPOINT_TABLES)
	$(call endpoint-table,$(ENDPOINT_TABLES)/release_1_3,release 1.3 at 666.7 ps,$(RELEASE_1_3_BUILD)/metal/results/6_final.def,$(RELEASE_1_3_SPEF))
