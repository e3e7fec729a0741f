# CLOCK TREE
# CHECKS_BUILD, CHECKS_THREADS, FLOW_RESULTS and flow_database come from checks.mk.
# Each corner reads its own extraction from sign-off when it is newer than the database, else the
# SPEF that the flow wrote with the database.
CLOCK_DB ?= $(call flow_database,6_final.odb)
CLOCK_FLOW_SPEF ?= $(CLOCK_DB:.odb=.spef)
CLOCK_SIGNOFF_PARASITICS ?= build/signoff/rxv/parasitics
CLOCK_OUT = $(CHECKS_BUILD)/clock-tree
CLOCK_CORNERS := SS FF
CLOCK_TIMEOUT := 1800

.PHONY: report-clock-tree report-clock-tree-selftest
report-clock-tree:
	@[ -n "$(CLOCK_DB)" ] || { echo "FAIL report-clock-tree no final database under $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_OUT); failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_OUT)/$$corner.log; \
	  spef=$(CLOCK_SIGNOFF_PARASITICS)/$$corner.spef; \
	  [ -f $$spef ] && [ $$spef -nt $(CLOCK_DB) ] || spef=$(CLOCK_FLOW_SPEF); \
	  CLOCK_ODB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_SDC= CLOCK_PARASITICS= \
	    timeout $(CLOCK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/report_clock_tree.tcl \
	    > $$log 2>&1; \
	  status=$$?; grep -e '^clock-tree' -e 'report-clock-tree' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS report-clock-tree $$corner$$" $$log; then \
	    grep -q "^FAIL report-clock-tree $$corner" $$log || echo "FAIL report-clock-tree $$corner openroad ended with status $$status"; \
	    echo "see $$log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS report-clock-tree"; else echo "FAIL report-clock-tree"; exit 1; fi

# The case constrains clk_core and clk_pt alone, so that the register bridge's clk_reg flops have no
# clock. Wires are estimated from placement, to keep the run short.
CLOCK_SELFTEST_OUT = $(CHECKS_BUILD)/clock-tree-selftest
CLOCK_SELFTEST_DB ?= $(call flow_database,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_5_place_dp.odb 3_3_place_gp.odb)

report-clock-tree-selftest:
	@[ -n "$(CLOCK_SELFTEST_DB)" ] || { echo "FAIL report-clock-tree-selftest no placed database under $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_SELFTEST_OUT); log=$(CLOCK_SELFTEST_OUT)/without_clk_reg.log; \
	CLOCK_ODB=$(CLOCK_SELFTEST_DB) CLOCK_CORNER=SS CLOCK_SDC=tests/cases/func_without_clk_reg.sdc \
	CLOCK_SPEF= CLOCK_PARASITICS=placement \
	  timeout $(CLOCK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/report_clock_tree.tcl \
	  > $$log 2>&1; \
	status=$$?; grep -e '^clock-tree' -e 'report-clock-tree' -e '^  no clock' $$log; \
	if [ $$status -ne 0 ] \
	  && grep -q '^FAIL report-clock-tree SS .*clock clk_reg not defined' $$log \
	  && grep -q '^FAIL report-clock-tree SS .* [1-9][0-9]* sinks with no clock arrival' $$log \
	  && grep -q '^  no clock: u_reg_bridge\.' $$log \
	  && grep -q '^clock-tree SS clk_core registers [1-9][0-9]* insertion late' $$log; \
	then echo "PASS report-clock-tree-selftest"; else echo "FAIL report-clock-tree-selftest"; exit 1; fi
