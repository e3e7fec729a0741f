# HOLD BUFFERS BY ENDPOINT
# The stage databases tell which stage added each buffer. All three must be there, since a buffer
# found in none of them is counted as the ECO's.
HOLD_DB ?= $(call flow_database,6_final.odb 5_route.odb)
HOLD_STAGES ?= cts=$(FLOW_RESULTS)/base/4_cts.odb grt=$(FLOW_RESULTS)/base/5_1_grt.odb \
               route=$(FLOW_RESULTS)/base/5_route.odb
HOLD_LOG := $(CHECKS_BUILD)/hold-buffers.log

.PHONY: report-hold-buffers report-hold-buffers-selftest
report-hold-buffers:
	@[ -n "$(HOLD_DB)" ] || { echo "FAIL report-hold-buffers no routed or final database under $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	@HOLD_ODB=$(HOLD_DB) HOLD_STAGE_ODBS="$(HOLD_STAGES)" \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/report_hold_buffers.tcl \
	  > $(HOLD_LOG) 2>&1; \
	  status=$$?; grep -e '^hold-buffers' -e '^  ' -e 'report-hold-buffers' $(HOLD_LOG); \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS report-hold-buffers' $(HOLD_LOG); then \
	    grep -q '^FAIL report-hold-buffers' $(HOLD_LOG) || echo "FAIL report-hold-buffers openroad ended with status $$status, see $(HOLD_LOG)"; \
	    exit 1; \
	  fi

# The DEF has one buffer of each class, hold8 on a clock gate's enable (other) and hold9 driving
# nothing, which must stop the report. A missing database and a design without hold buffers must
# fail too.
HOLD_SELFTEST_OUT := $(CHECKS_BUILD)/hold-buffers-selftest
HOLD_SELFTEST_LEFS := $(wordlist 1,3,$(ASAP7_CELL_LEFS)) $(ASAP7_HOME)/lef/fakeram_256x64.lef

report-hold-buffers-selftest:
	@mkdir -p $(HOLD_SELFTEST_OUT)
	@run() { case=$$1; shift; env "$$@" openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) \
	    scripts/report_hold_buffers.tcl > $(HOLD_SELFTEST_OUT)/$$case.log 2>&1; \
	    echo $$? > $(HOLD_SELFTEST_OUT)/$$case.status; \
	    grep -e '^hold-buffers class' -e '^  ' -e 'report-hold-buffers' $(HOLD_SELFTEST_OUT)/$$case.log; }; \
	  run trace_stops HOLD_DEF=tests/cases/hold_buffer_trace_stops.def HOLD_LEFS="$(HOLD_SELFTEST_LEFS)"; \
	  run missing HOLD_ODB=$(HOLD_SELFTEST_OUT)/missing.odb; \
	  run none HOLD_DEF=tests/cases/slvt_heavy.def HOLD_LEFS="$(HOLD_SELFTEST_LEFS)"; \
	  log=$(HOLD_SELFTEST_OUT)/trace_stops.log; stopped=0; missing=0; none=0; \
	  if [ "$$(cat $(HOLD_SELFTEST_OUT)/trace_stops.status)" -ne 0 ] \
	    && grep -q '^FAIL report-hold-buffers 1 of 9 hold buffers not classified' $$log \
	    && grep -q '^  hold9 trace stops: output reaches no endpoint' $$log \
	    && grep -q '^  hold8 other: icg/ENA clock gate input' $$log \
	    && [ "$$(grep '^hold-buffers class' $$log | tr '\n' ' ')" = "hold-buffers class macro_inputs 1 hold-buffers class ports 2 hold-buffers class scan_between_clock_nets 1 hold-buffers class scan_within_clock_net 1 hold-buffers class register_inputs 2 hold-buffers class other 1 hold-buffers class unclassified 1 " ]; \
	  then stopped=1; fi; \
	  if [ "$$(cat $(HOLD_SELFTEST_OUT)/missing.status)" -ne 0 ] \
	    && grep -q '^FAIL report-hold-buffers cannot read' $(HOLD_SELFTEST_OUT)/missing.log; then missing=1; fi; \
	  if [ "$$(cat $(HOLD_SELFTEST_OUT)/none.status)" -ne 0 ] \
	    && grep -q '^FAIL report-hold-buffers no hold buffer' $(HOLD_SELFTEST_OUT)/none.log; then none=1; fi; \
	  echo "trace stop found: $$stopped, missing database found: $$missing, no hold buffer found: $$none"; \
	  if [ $$stopped -eq 1 ] && [ $$missing -eq 1 ] && [ $$none -eq 1 ]; then echo "PASS report-hold-buffers-selftest"; \
	  else echo "FAIL report-hold-buffers-selftest"; exit 1; fi

# POWER BY GROUP
POWER_SIGNOFF ?= build/signoff/rxv
POWER_CONFIG ?= signoff/rxv.toml

.PHONY: report-power-groups report-power-groups-selftest
report-power-groups:
	@python3 scripts/report_power_groups.py --signoff $(POWER_SIGNOFF) --config $(POWER_CONFIG)

# One table lacks a column on its third line. The other parses, but its report.json total holds
# 1 mW more than the table and the configured macro power.
report-power-groups-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/report_power_groups.py --table tests/cases/power_missing_column.tsv \
	    --signoff $(CHECKS_BUILD)/no-signoff --config $(POWER_CONFIG) > $(CHECKS_BUILD)/power-column.log 2>&1; \
	  column=$$?; cat $(CHECKS_BUILD)/power-column.log; \
	  python3 scripts/report_power_groups.py --signoff tests/cases/power_sum_mismatch --config $(POWER_CONFIG) \
	    > $(CHECKS_BUILD)/power-mismatch.log 2>&1; \
	  mismatch=$$?; grep -e '^power-groups total' -e 'report-power-groups' $(CHECKS_BUILD)/power-mismatch.log; \
	  if [ $$column -ne 0 ] && grep -q '^FAIL report-power-groups tests/cases/power_missing_column.tsv line 3: 5 columns' $(CHECKS_BUILD)/power-column.log \
	    && [ $$mismatch -ne 0 ] && grep -q '^FAIL report-power-groups groups sum to 5.877 mW against the tool.s 6.877 mW' $(CHECKS_BUILD)/power-mismatch.log; \
	  then echo "PASS report-power-groups-selftest"; else echo "FAIL report-power-groups-selftest"; exit 1; fi

# HOLD AT THE PORTS
# From the sign-off run's timing tables, against the flow's 10 ps hold margin.
.PHONY: report-port-hold report-port-hold-selftest
report-port-hold:
	@python3 scripts/report_port_hold.py --signoff $(POWER_SIGNOFF)

# The case holds one corner's table only, so the run must stop at the first missing one.
report-port-hold-selftest:
	@python3 scripts/report_port_hold.py --signoff tests/cases/port_hold_missing_corner > $(CHECKS_BUILD)/port-hold-case.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/port-hold-case.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL report-port-hold no timing table .*/func/SS/sta.tsv' $(CHECKS_BUILD)/port-hold-case.log; \
	  then echo "PASS report-port-hold-selftest"; else echo "FAIL report-port-hold-selftest"; exit 1; fi
