FLOW_WORK ?= $(CURDIR)/build/flow
PYTHON_EXE ?= python3
FOUR_STATE_WORK ?= build/four_state
TOPMETAL2_WORK ?= build/topmetal2
TOPMETAL2_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/chlorite_cse/base/6_final.gds

.PHONY: check-four-state check-four-state-bad check-topmetal2 check-topmetal2-bad

# no control output unknown after reset, with unknown SRAM contents
check-four-state:
	bash checks/four_state.sh $(FOUR_STATE_WORK)

# the skid buffer count of the stream input without its reset must fail
check-four-state-bad:
	mkdir -p $(FOUR_STATE_WORK)/bad
	sed "/entries <= 2'd0;/d" rtl/chan_rx.sv > $(FOUR_STATE_WORK)/bad/chan_rx.sv
	! cmp -s rtl/chan_rx.sv $(FOUR_STATE_WORK)/bad/chan_rx.sv
	bash checks/four_state.sh $(FOUR_STATE_WORK)/bad $(FOUR_STATE_WORK)/bad/chan_rx.sv > $(FOUR_STATE_WORK)/bad/check.log; \
	  status=$$?; cat $(FOUR_STATE_WORK)/bad/check.log; test $$status -eq 1
	tail -1 $(FOUR_STATE_WORK)/bad/check.log | grep -q '^FAIL chan_ready is x'

# no TopMetal2 in the block, and TM2.bR measured on whatever TopMetal2 there is
check-topmetal2:
	$(PYTHON_EXE) checks/topmetal2.py $(TOPMETAL2_GDS)

# two 6 um bars, 6 um apart (absence fails) and 3 um apart (absence and TM2.bR fail)
check-topmetal2-bad:
	mkdir -p $(TOPMETAL2_WORK)
	$(PYTHON_EXE) checks/topmetal2.py --bars 6 $(TOPMETAL2_WORK)/bars_6um.gds
	$(PYTHON_EXE) checks/topmetal2.py --no-macros $(TOPMETAL2_WORK)/bars_6um.gds > $(TOPMETAL2_WORK)/bars_6um.log; \
	  status=$$?; cat $(TOPMETAL2_WORK)/bars_6um.log; test $$status -eq 1
	tail -1 $(TOPMETAL2_WORK)/bars_6um.log | grep -qx 'FAIL TopMetal2 shapes 2'
	$(PYTHON_EXE) checks/topmetal2.py --bars 3 $(TOPMETAL2_WORK)/bars_3um.gds
	$(PYTHON_EXE) checks/topmetal2.py --no-macros $(TOPMETAL2_WORK)/bars_3um.gds > $(TOPMETAL2_WORK)/bars_3um.log; \
	  status=$$?; cat $(TOPMETAL2_WORK)/bars_3um.log; test $$status -eq 1
	tail -1 $(TOPMETAL2_WORK)/bars_3um.log | grep -qx 'FAIL TopMetal2 shapes 2, TM2.bR violations 1'

FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/chlorite_cse/base
SITES_FILE ?= $(FLOW_RESULTS)/scripted_sites.tsv
SPARES_FILE ?= $(FLOW_RESULTS)/spare_cells.tsv
SITES_DB ?= $(FLOW_RESULTS)/6_final.odb
SITES_WORK ?= build/scripted_sites
CLOCKS_WORK ?= build/clock_figures
CLOCKS = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -no_splash -exit checks/clock_figures.tcl
SITES = openroad -python -no_init -no_splash checks/scripted_sites.py

.PHONY: check-sites check-sites-bad check-clocks check-clocks-bad

# every scripted register and every spare at its scripted site, fixed, in the routed database
check-sites:
	$(SITES) $(SITES_FILE) $(SPARES_FILE) $(SITES_DB)

# a sites file with no entry, one short of its last entry, the routed database with the first listed register one
# site east, a spare list with its first spare one site (480 dbu) east, and no spare list
check-sites-bad:
	mkdir -p $(SITES_WORK)
	head -1 $(SITES_FILE) > $(SITES_WORK)/header_only.tsv
	$(SITES) $(SITES_WORK)/header_only.tsv $(SPARES_FILE) $(SITES_DB) > $(SITES_WORK)/header_only.log; \
	  status=$$?; cat $(SITES_WORK)/header_only.log; test $$status -eq 1
	tail -1 $(SITES_WORK)/header_only.log | grep -q '^FAIL scripted sites: .* lists no instance'
	sed '$$d' $(SITES_FILE) > $(SITES_WORK)/short.tsv
	$(SITES) $(SITES_WORK)/short.tsv $(SPARES_FILE) $(SITES_DB) > $(SITES_WORK)/short.log; \
	  status=$$?; cat $(SITES_WORK)/short.log; test $$status -eq 1
	grep -q '^not listed' $(SITES_WORK)/short.log
	printf '%s\n' 'read_db $(SITES_DB)' \
	  'set block [ord::get_db_block]' \
	  'set inst [$$block findInst [string map {[ \\[ ] \\]} $$::env(MOVED)]]' \
	  'set site [[[lindex [$$block getRows] 0] getSite] getWidth]' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {$$x + $$site}] $$y' \
	  '$$inst setPlacementStatus FIRM' \
	  'write_db $(SITES_WORK)/moved.odb' > $(SITES_WORK)/move_register.tcl
	MOVED="$$(sed -n 2p $(SITES_FILE) | cut -f1)" openroad -no_init -no_splash -exit $(SITES_WORK)/move_register.tcl
	$(SITES) $(SITES_FILE) $(SPARES_FILE) $(SITES_WORK)/moved.odb > $(SITES_WORK)/moved.log; \
	  status=$$?; cat $(SITES_WORK)/moved.log; test $$status -eq 1
	grep -qF "moved: $$(sed -n 2p $(SITES_FILE) | cut -f1) " $(SITES_WORK)/moved.log
	awk -F '\t' -v OFS='\t' 'NR == 2 {$$3 += 480} {print}' $(SPARES_FILE) > $(SITES_WORK)/spare_east.tsv
	$(SITES) $(SITES_FILE) $(SITES_WORK)/spare_east.tsv $(SITES_DB) > $(SITES_WORK)/spare_east.log; \
	  status=$$?; cat $(SITES_WORK)/spare_east.log; test $$status -eq 1
	grep -qF "moved spare: $$(sed -n 2p $(SPARES_FILE) | cut -f1) " $(SITES_WORK)/spare_east.log
	rm -f $(SITES_WORK)/no_spares.tsv
	$(SITES) $(SITES_FILE) $(SITES_WORK)/no_spares.tsv $(SITES_DB) > $(SITES_WORK)/no_spares.log; \
	  status=$$?; cat $(SITES_WORK)/no_spares.log; test $$status -eq 1
	tail -1 $(SITES_WORK)/no_spares.log | grep -q '^FAIL scripted sites: no spare list at '

# utilization, insertion delay and port register skew, each corner in its own session
check-clocks:
	CLOCK_OUT=$(CLOCKS_WORK) $(CLOCKS)

# the figures against limits below them, and a copy of the routed database with the chan_ready register clocked
# from the clock port instead of its tree leaf
check-clocks-bad:
	mkdir -p $(CLOCKS_WORK)/limits $(CLOCKS_WORK)/detached/results
	CLOCK_OUT=$(CLOCKS_WORK)/limits CORE_CLK_INSERTION_LIMIT_NS=0.5 PORT_SKEW_LIMIT_NS=0.05 $(CLOCKS) > $(CLOCKS_WORK)/limits/check.log; \
	  status=$$?; cat $(CLOCKS_WORK)/limits/check.log; test $$status -eq 1
	grep -q '^over core_clk mean insertion' $(CLOCKS_WORK)/limits/check.log
	grep -q '^over chan port skew' $(CLOCKS_WORK)/limits/check.log
	tail -1 $(CLOCKS_WORK)/limits/check.log | grep -q '^FAIL clock figures'
	printf '%s\n' 'read_liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib' \
	  'read_db $(FLOW_RESULTS)/6_final.odb' \
	  'set clock_pin [sta::sta_to_db_pin [get_fanin -to [get_ports chan_ready] -startpoints_only -flat]]' \
	  '$$clock_pin disconnect' \
	  '$$clock_pin connect [[[ord::get_db_block] findBTerm core_clk] getNet]' \
	  'write_db $(CLOCKS_WORK)/detached/results/6_final.odb' > $(CLOCKS_WORK)/detached/detach_clock.tcl
	openroad -no_init -no_splash -exit $(CLOCKS_WORK)/detached/detach_clock.tcl
	for corner in slow fast; do \
	  ln -sf $(abspath $(FLOW_RESULTS))/5_6_eco_check_$$corner.spef $(CLOCKS_WORK)/detached/results/5_6_eco_check_$$corner.spef; \
	done
	CLOCK_OUT=$(CLOCKS_WORK)/detached FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(CLOCKS_WORK)/detached/results \
	  openroad -no_init -no_splash -exit checks/clock_figures.tcl > $(CLOCKS_WORK)/detached/check.log; \
	  status=$$?; cat $(CLOCKS_WORK)/detached/check.log; test $$status -eq 1
	grep -q '^over chan port skew' $(CLOCKS_WORK)/detached/check.log
	tail -1 $(CLOCKS_WORK)/detached/check.log | grep -q '^FAIL clock figures'

ANTENNA_WORK ?= build/antenna_strict
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds

.PHONY: check-antenna check-antenna-bad

# no antenna marker under the stricter copy of the kit's antenna deck
check-antenna:
	$(PYTHON_EXE) checks/antenna_strict.py $(ANTENNA_GDS) chlorite_cse $(ANTENNA_WORK)

# one inverter whose input carries a 150 um2 Metal1 antenna, with a diode that only Metal2 joins, must fail from
# Metal1 up, since the ratios add up over the layers
check-antenna-bad:
	mkdir -p $(ANTENNA_WORK)/bad
	$(PYTHON_EXE) checks/antenna_strict.py --make-bad $(ANTENNA_WORK)/bad/antenna_bad.gds
	$(PYTHON_EXE) checks/antenna_strict.py $(ANTENNA_WORK)/bad/antenna_bad.gds antenna_bad $(ANTENNA_WORK)/bad \
	  > $(ANTENNA_WORK)/bad/check.log; status=$$?; cat $(ANTENNA_WORK)/bad/check.log; test $$status -eq 1
	tail -1 $(ANTENNA_WORK)/bad/check.log | grep -qE '^FAIL strict antenna deck: [0-9]+ markers \(Ant\.b_Metal1 [0-9]+, '
