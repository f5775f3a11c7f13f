SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := ci

include flow/Makefile.flow
include checks/checks.mk
include flow/views.mk

CONFIG = signoff/chlorite_cse.toml
SIGNOFF_OUT = build/signoff
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS = workload hypotheses settings offset aligned candidates deferred_reset resolve_reset reset_core reset_fabric reset_both port

.PHONY: cases study sim sim-main sim-resolve bench early ci picture check-lanes own-checks clock-power stage-cells skew-trace unit-paths picture-units

# test cases from the reference model
cases:
	python3 model/make_cases.py --out tests/cases

study:
	python3 model/detector_study.py

# quick local simulation of every run of both benches, outside sign-off: chlorite_cse_tb (the design
# description's bench) and chlorite_cse_resolve_tb (the extra bench of the sign-off configuration); a run that
# does not print BENCH PASS as its last verdict line fails the target after all runs
SIM_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))") \
  tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESOLVE_TESTS = strong soft_reset
VERILATE = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

sim: sim-main sim-resolve

sim-main:
	mkdir -p build/sim
	$(VERILATE) --top-module chlorite_cse_tb -Mdir build/sim/obj -o sim $(SIM_SOURCES) \
	  tb/chlorite_cse_tb.sv tb/vci_protocol_checker.sv > build/sim/build.log
	failed=0; \
	for test in $(TESTS); do \
	  build/sim/obj/sim +test=$$test +period_ns=6.667 > build/sim/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/sim/$$test.log | tail -1); \
	  printf '%-16s %s\n' $$test "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	test $$failed -eq 0

sim-resolve:
	mkdir -p build/sim_resolve
	$(VERILATE) --top-module chlorite_cse_resolve_tb -Mdir build/sim_resolve/obj -o sim $(SIM_SOURCES) \
	  tb/chlorite_cse_resolve_tb.sv tb/vci_protocol_checker.sv > build/sim_resolve/build.log
	failed=0; \
	for test in $(RESOLVE_TESTS); do \
	  build/sim_resolve/obj/sim +test=$$test +period_ns=6.667 > build/sim_resolve/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/sim_resolve/$$test.log | tail -1); \
	  printf '%-16s %s\n' $$test "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	test $$failed -eq 0

# sign-off checks that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

# constraints and placement checks on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# the lane-count check of the top
check-lanes:
	bash checks/lanes_check.sh

# what CI runs on every landing
ci:
	bash flow/ci_steps.sh

picture: $(FINAL_STAMP)
	PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=build/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash flow/picture.tcl
	convert build/layout.png -colorspace Gray -colors 16 -depth 4 runs/layout.png

# standard cells coloured by unit, from the final database already in the flow folder. The target never starts the
# flow, so an older run's folder can be drawn.
picture-units:
	mkdir -p build/picture_units
	PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_MVG=build/picture_units/placement_units.mvg \
	  openroad -no_init -no_splash -threads 2 -exit flow/picture_units.tcl
	convert -limit thread 2 mvg:build/picture_units/placement_units.mvg -strip PNG8:runs/placement_units.png

# power by part of the clock network, on the sign-off run's database with its typical parasitics and activity
clock-power:
	POWER_DB=$(SIGNOFF_RUN)/layout/final.odb POWER_SPEF=$(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef \
	  POWER_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl POWER_OUT=$(FLOW_WORK)/clock_power \
	  openroad -no_init -no_splash -threads 4 -exit flow/clock_power.tcl

# cells and area by class at every stage
stage-cells: $(FINAL_STAMP)
	STAGE_RESULTS=$(FLOW_RESULTS) STAGE_OUT=$(FLOW_WORK)/stage_cells.tsv openroad -no_init -no_splash -exit flow/stage_cells.tcl

# where the stream port's register skew comes from, at the slow corner (a report)
skew-trace: $(FINAL_STAMP)
	FLOW_RESULTS=$(FLOW_RESULTS) SKEW_OUT=$(FLOW_WORK)/port_skew openroad -no_init -no_splash -exit flow/port_skew_trace.tcl

# worst setup path of each unit at a stage's database, slow corner, with the stream and memory paths (a report):
# make unit-paths UNIT_STAGE=3_place (or 4_cts, 5_1_grt, 6_final with the slow corner's extraction)
UNIT_STAGE ?= 3_place
unit-paths:
	test -f $(FLOW_RESULTS)/$(UNIT_STAGE).odb
	$(ECO_RUN)/unit_paths.tcl RUN_LOG_NAME_STEM=unit_paths_$(UNIT_STAGE) UNIT_STAGE=$(UNIT_STAGE) \
	  UNIT_CLOCKS=$(if $(filter 3_%,$(UNIT_STAGE)),ideal,propagated) \
	  UNIT_GUIDES=$(if $(filter 5_1_grt,$(UNIT_STAGE)),$(FLOW_RESULTS)/route.guide) \
	  UNIT_SPEF=$(if $(filter 6_final,$(UNIT_STAGE)),$(FLOW_RESULTS)/5_6_eco_check_slow.spef) \
	  UNIT_OUT=$(FLOW_WORK)/unit_paths_$(UNIT_STAGE).tsv
	test -s $(FLOW_WORK)/unit_paths_$(UNIT_STAGE).tsv

# the project's own checks on the routed layout, each run even after another fails
OWN_CHECKS = check-scan check-sites check-clocks check-topmetal2 check-four-state check-views check-antenna
own-checks: $(FINAL_STAMP)
	mkdir -p $(FLOW_WORK)/own_checks
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(FLOW_WORK)/own_checks/$$check.log 2>&1; then \
	    echo "PASS $$check: $$(grep -E '^(PASS|FAIL)' $(FLOW_WORK)/own_checks/$$check.log | tail -1)"; \
	  else \
	    echo "FAIL $$check: $$(grep -E '^(PASS|FAIL)' $(FLOW_WORK)/own_checks/$$check.log | tail -1)"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

