FLOW_HOME ?= /opt/orfs/flow
ASAP7_HOME := $(FLOW_HOME)/platforms/asap7
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 2
FLOW_RESULTS ?= build/flow/results/asap7/rxv

# Newest database of the flow: the ECO's final or routed one, else the base flow's in the order given
flow_database = $(firstword $(wildcard $(FLOW_RESULTS)/eco/6_final.odb $(FLOW_RESULTS)/eco/5_route.odb \
                  $(addprefix $(FLOW_RESULTS)/base/,$(1))))

ASAP7_CELL_LEFS := $(ASAP7_HOME)/lef/asap7_tech_1x_201209.lef \
                   $(ASAP7_HOME)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(ASAP7_HOME)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(ASAP7_HOME)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: checks checks-selftest
checks: check-slvt check-scan-shift check-x-after-reset check-shift-hold
checks-selftest: check-slvt-selftest check-scan-shift-selftest check-x-after-reset-selftest check-shift-hold-selftest \
  report-clock-tree-selftest report-hold-buffers-selftest report-power-groups-selftest report-port-hold-selftest eco-wires-selftest \
  check-register-bdd-selftest check-equiv-open-selftest

# SLVT SHARE
SLVT_DB ?= $(call flow_database,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_5_place_dp.odb)

.PHONY: check-slvt check-slvt-selftest
check-slvt:
	@[ -n "$(SLVT_DB)" ] || { echo "FAIL check-slvt no placed or final database under $(FLOW_RESULTS)"; exit 1; }
	SLVT_ODB=$(SLVT_DB) \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/check_slvt.tcl

# A small DEF of our own with 7 of 10 logic cells in SLVT must fail. Its 12
# tap, fill and decap cells are LVT and would bring the share under the limit
# if they were counted.
check-slvt-selftest:
	mkdir -p $(CHECKS_BUILD)
	SLVT_DEF=tests/cases/slvt_heavy.def \
	SLVT_LEFS="$(wordlist 1,3,$(ASAP7_CELL_LEFS))" \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/check_slvt.tcl \
	  > $(CHECKS_BUILD)/slvt-selftest.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/slvt-selftest.log | grep check-slvt; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL check-slvt SLVT share 70.00%' $(CHECKS_BUILD)/slvt-selftest.log; \
	  then echo "PASS check-slvt-selftest"; else echo "FAIL check-slvt-selftest"; exit 1; fi

# SCAN SHIFT
SCAN_DB ?= $(call flow_database,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_5_place_dp.odb 3_3_place_gp.odb)

.PHONY: check-scan-shift check-scan-shift-selftest
check-scan-shift:
	@[ -n "$(SCAN_DB)" ] || { echo "FAIL check-scan-shift no placed or final database under $(FLOW_RESULTS)"; exit 1; }
	SCAN_ODB=$(SCAN_DB) \
	SCAN_OUT=$(CHECKS_BUILD)/scan-shift CHECK_THREADS=$(CHECKS_THREADS) \
	  scripts/check_scan_shift.sh

# Chain 0 of the case is good, chain 1 breaks, chain 2 has a flop whose scan
# enable is tied low and chain 3 mixes two clocks. Each must be found.
check-scan-shift-selftest:
	mkdir -p $(CHECKS_BUILD)
	SCAN_NETLIST=tests/cases/scan_chain_broken.v SCAN_TOP=rxv_top \
	SCAN_LEFS="$(ASAP7_CELL_LEFS)" \
	SCAN_OUT=$(CHECKS_BUILD)/scan-shift-selftest CHECK_THREADS=$(CHECKS_THREADS) \
	  scripts/check_scan_shift.sh > $(CHECKS_BUILD)/scan-shift-selftest.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/scan-shift-selftest.log; \
	  log=$(CHECKS_BUILD)/scan-shift-selftest.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL check-scan-shift' $$log \
	    && grep -q '^chain 0 length 3 invert 0: 256 bits arrived' $$log \
	    && grep -q 'problem: chain 1 broken after 1 flop,' $$log \
	    && grep -q '^chain 2 length 3 invert 1: .* bits wrong' $$log \
	    && grep -q 'problem: chain 3 mixes clocks' $$log \
	    && grep -q 'problem: 2 flops of scan type on no chain' $$log; \
	  then echo "PASS check-scan-shift-selftest"; else echo "FAIL check-scan-shift-selftest"; exit 1; fi

# FOUR-STATE RESET
# Icarus 13 cannot read some of the RTL's SystemVerilog (unpacked-array
# patterns, streaming operators, packed-array parameters), so read_slang
# elaborates the RTL first and Icarus simulates that in four states.
X_FRONT ?= yosys

.PHONY: check-x-after-reset check-x-after-reset-selftest
check-x-after-reset:
	XCHECK_FRONT=$(X_FRONT) XCHECK_OUT=$(CHECKS_BUILD)/x-after-reset scripts/check_x_after_reset.sh

# The patch takes the occupancy out of the descriptor queue's reset in a copy
# of the RTL, and the check must then find desc_valid unknown.
X_SELFTEST_TREE := $(CHECKS_BUILD)/x-after-reset-selftest/tree
X_SELFTEST_OUTPUT := desc_valid

check-x-after-reset-selftest:
	rm -rf $(X_SELFTEST_TREE)
	mkdir -p $(X_SELFTEST_TREE)/tb
	cp -r design.json rtl $(X_SELFTEST_TREE)/
	cp -r tb/macros $(X_SELFTEST_TREE)/tb/
	patch -s -p1 -d $(X_SELFTEST_TREE) < tests/cases/x_after_reset_lost_reset.patch
	XCHECK_FRONT=$(X_FRONT) XCHECK_ROOT=$(X_SELFTEST_TREE) XCHECK_OUT=$(CHECKS_BUILD)/x-after-reset-selftest \
	  scripts/check_x_after_reset.sh > $(CHECKS_BUILD)/x-after-reset-selftest.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/x-after-reset-selftest.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL check-x-after-reset [0-9]* unknown' $(CHECKS_BUILD)/x-after-reset-selftest.log \
	    && grep -q '^$(X_SELFTEST_OUTPUT) *unknown' $(CHECKS_BUILD)/x-after-reset-selftest.log; \
	  then echo "PASS check-x-after-reset-selftest"; else echo "FAIL check-x-after-reset-selftest"; exit 1; fi

# SHIFT TIMING WITH SCAN_EN FREE
# Sign-off holds scan_en at 1 in shift, where the clock gates pass no rising edge and the flops behind
# them go untimed. This times shift again as the flow sees it, on extracted wires at each corner.
SHIFT_DB ?= $(call flow_database,5_route.odb)
SHIFT_OUT := $(CHECKS_BUILD)/shift-hold
SHIFT_CORNERS := SS FF
SHIFT_TIMEOUT := 3600

.PHONY: check-shift-hold check-shift-hold-selftest
check-shift-hold:
	@[ -n "$(SHIFT_DB)" ] || { echo "FAIL check-shift-hold no routed database under $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(SHIFT_OUT); failed=0; \
	for corner in $(SHIFT_CORNERS); do \
	  log=$(SHIFT_OUT)/$$corner.log; \
	  SHIFT_ODB=$(SHIFT_DB) SHIFT_CORNER=$$corner SHIFT_OUT=$(SHIFT_OUT) SHIFT_SDC= SHIFT_SPEF= SHIFT_PARASITICS= \
	    timeout $(SHIFT_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/check_shift_hold.tcl \
	    > $$log 2>&1; \
	  status=$$?; grep -e '^shift-hold' -e 'check-shift-hold' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS check-shift-hold $$corner$$" $$log; then \
	    grep -q "^FAIL check-shift-hold $$corner" $$log || echo "FAIL check-shift-hold $$corner openroad ended with status $$status"; \
	    echo "see $$log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS check-shift-hold"; else echo "FAIL check-shift-hold"; exit 1; fi

# Each case must fail for its own reason. One leaves out clk_reg, so that the register bridge's scan
# flops have no clock. The other holds scan_en at 1, which stops every clock gate. Wires are estimated
# from placement, so that CI can run it on its own placed database.
SHIFT_SELFTEST_DB ?= $(call flow_database,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_5_place_dp.odb 3_3_place_gp.odb)
SHIFT_SELFTEST_OUT := $(CHECKS_BUILD)/shift-hold-selftest

check-shift-hold-selftest:
	@[ -n "$(SHIFT_SELFTEST_DB)" ] || { echo "FAIL check-shift-hold-selftest no placed database under $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(SHIFT_SELFTEST_OUT); \
	for case in without_clk_reg scan_en_held; do \
	  SHIFT_ODB=$(SHIFT_SELFTEST_DB) SHIFT_CORNER=SS SHIFT_SDC=tests/cases/shift_$$case.sdc \
	  SHIFT_OUT=$(SHIFT_SELFTEST_OUT) SHIFT_SPEF= SHIFT_PARASITICS=placement \
	    timeout 1200 openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/check_shift_hold.tcl \
	    > $(SHIFT_SELFTEST_OUT)/$$case.log 2>&1; \
	  echo $$? > $(SHIFT_SELFTEST_OUT)/$$case.status; \
	  grep -e '^shift-hold' -e 'check-shift-hold' $(SHIFT_SELFTEST_OUT)/$$case.log; \
	done; \
	log=$(SHIFT_SELFTEST_OUT)/without_clk_reg.log; \
	clock_lost=0; \
	if [ "$$(cat $(SHIFT_SELFTEST_OUT)/without_clk_reg.status)" -ne 0 ] \
	  && grep -q '^FAIL check-shift-hold SS.* [1-9][0-9]* scan flops with no clock' $$log \
	  && grep -q '^  no clock: u_reg_bridge\.' $$log \
	  && grep -q '^shift-hold SS clock gates [1-9][0-9]*, passing no clock 0$$' $$log \
	  && grep -q '^shift-hold SS hold WNS ' $$log; then clock_lost=1; fi; \
	log=$(SHIFT_SELFTEST_OUT)/scan_en_held.log; \
	gates_stopped=0; \
	if [ "$$(cat $(SHIFT_SELFTEST_OUT)/scan_en_held.status)" -ne 0 ] \
	  && grep -q '^FAIL check-shift-hold SS.* [1-9][0-9]* clock gates passing no clock' $$log \
	  && grep -q '^shift-hold SS clock gates \([1-9][0-9]*\), passing no clock \1$$' $$log; then gates_stopped=1; fi; \
	echo "missing clk_reg found: $$clock_lost, stopped clock gates found: $$gates_stopped"; \
	if [ $$clock_lost -eq 1 ] && [ $$gates_stopped -eq 1 ]; then echo "PASS check-shift-hold-selftest"; \
	else echo "FAIL check-shift-hold-selftest"; exit 1; fi

# BDD PROOF OF REGISTERS
# The check must prove both registers of the case equal in the rebalanced netlist, and find crc_q,
# and only crc_q, different where one XOR of its tree is an XNOR.
BDD_CASE_LIBS := $(ASAP7_HOME)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 $(ASAP7_HOME)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
.PHONY: check-register-bdd-selftest
check-register-bdd-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/check_register_bdd.py tests/cases/register_bdd_synth.v tests/cases/register_bdd_final_good.v \
	  --liberty $(BDD_CASE_LIBS) --registers '*_q*' --work $(CHECKS_BUILD)/register-bdd-good \
	  > $(CHECKS_BUILD)/register-bdd-good.log 2>&1; good=$$?; \
	python3 scripts/check_register_bdd.py tests/cases/register_bdd_synth.v tests/cases/register_bdd_final_bad.v \
	  --liberty $(BDD_CASE_LIBS) --registers '*_q*' --work $(CHECKS_BUILD)/register-bdd-bad \
	  > $(CHECKS_BUILD)/register-bdd-bad.log 2>&1; bad=$$?; \
	cat $(CHECKS_BUILD)/register-bdd-good.log $(CHECKS_BUILD)/register-bdd-bad.log; \
	if [ $$good -eq 0 ] && grep -q '^PASS check-register-bdd 2 of 2' $(CHECKS_BUILD)/register-bdd-good.log \
	  && [ $$bad -ne 0 ] && grep -q 'not proved: crc_q.* (differs)' $(CHECKS_BUILD)/register-bdd-bad.log \
	  && ! grep -q 'not proved: masked_q' $(CHECKS_BUILD)/register-bdd-bad.log \
	  && grep -q '^FAIL check-register-bdd 1 of 2' $(CHECKS_BUILD)/register-bdd-bad.log; \
	then echo "PASS check-register-bdd-selftest"; else echo "FAIL check-register-bdd-selftest"; exit 1; fi

# EQUIVALENCE POINTS BEYOND THE CRC TERMS
# The good case leaves the 64 CRC terms undecided and nothing else, as release 1.1's records give it,
# and must pass. The scratch case is the output of a real equiv run of release 1.0's floorplan netlist
# against the patched synthesis, report.json cut to the fields that the check reads. One more undecided
# register, a CRC term that differs, that real output, a list cut short and a missing run must each fail.
EQUIV_OPEN_OUT := $(CHECKS_BUILD)/equiv-open-selftest
EQUIV_OPEN_GOOD ?= tests/cases/equiv_open_good
EQUIV_OPEN_EXTRA ?= tests/cases/equiv_open_extra
EQUIV_OPEN_DIFFERS ?= tests/cases/equiv_open_differs
EQUIV_OPEN_SCRATCH ?= tests/cases/equiv_open_scratch

.PHONY: check-equiv-open-selftest
check-equiv-open-selftest:
	@rm -rf $(EQUIV_OPEN_OUT)
	@mkdir -p $(EQUIV_OPEN_OUT)/truncated/equiv
	@cp $(EQUIV_OPEN_GOOD)/report.json $(EQUIV_OPEN_OUT)/truncated/
	@head -n 60 $(EQUIV_OPEN_GOOD)/equiv/points.txt > $(EQUIV_OPEN_OUT)/truncated/equiv/points.txt
	@run() { echo "--- $$1"; \
	    python3 scripts/check_equiv_open.py $$2 --name rxv_ecn --registers '$(ECN_BDD_REGISTERS)' > $(EQUIV_OPEN_OUT)/$$1.log 2>&1; \
	    echo $$? > $(EQUIV_OPEN_OUT)/$$1.status; cat $(EQUIV_OPEN_OUT)/$$1.log; }; \
	  run good $(EQUIV_OPEN_GOOD); \
	  run extra $(EQUIV_OPEN_EXTRA); \
	  run differs $(EQUIV_OPEN_DIFFERS); \
	  run scratch $(EQUIV_OPEN_SCRATCH); \
	  run truncated $(EQUIV_OPEN_OUT)/truncated; \
	  run missing $(EQUIV_OPEN_OUT)/missing; \
	  failed() { [ "$$(cat $(EQUIV_OPEN_OUT)/$$1.status)" -ne 0 ] && grep -q "$$2" $(EQUIV_OPEN_OUT)/$$1.log && echo 1 || echo 0; }; \
	  good=0; \
	  if [ "$$(cat $(EQUIV_OPEN_OUT)/good.status)" -eq 0 ] \
	    && grep -q '^PASS check-equiv-open 64 of 9388 registers undecided' $(EQUIV_OPEN_OUT)/good.log; then good=1; fi; \
	  extra=$$(failed extra '^FAIL check-equiv-open 1 point not proved .* (u_icrc_check\.accumulator_q\[0\])$$'); \
	  differs=$$(failed differs '^FAIL check-equiv-open 1 point not proved .* (u_icrc_check\.s2_term\[7\])$$'); \
	  scratch=$$(failed scratch '^FAIL check-equiv-open 228 points not proved .*, failed items outputs$$'); \
	  grep -q '^  undecided registers: 36, u_icrc_check\.accumulator_q\[0\],' $(EQUIV_OPEN_OUT)/scratch.log || scratch=0; \
	  grep -q '^  only in the synthesised netlist: 50,' $(EQUIV_OPEN_OUT)/scratch.log || scratch=0; \
	  truncated=$$(failed truncated 'counts 64 registers that are undecided, .* lists 60$$'); \
	  missing=$$(failed missing '^FAIL check-equiv-open no sign-off report'); \
	  echo "good case passed: $$good, other undecided register found: $$extra, differing CRC term found: $$differs," \
	    "scratch run's points found: $$scratch, list cut short found: $$truncated, missing run found: $$missing"; \
	  if [ $$good$$extra$$differs$$scratch$$truncated$$missing = 111111 ]; then echo "PASS check-equiv-open-selftest"; \
	  else echo "FAIL check-equiv-open-selftest"; exit 1; fi
