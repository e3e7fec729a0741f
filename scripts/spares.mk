# SPARE CELLS
SPARES_DB ?= build/compact/flow/results/asap7/rxv/eco/6_final.odb
SPARES_CHAINS ?= build/compact/flow/results/asap7/rxv/base/scan_chains.txt
SPARES_OUT ?= build/checks-compact/spares
SPARES_THREADS ?= 2
SPARES_CASE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: check-spares check-spares-selftest
check-spares:
	@mkdir -p $(SPARES_OUT)
	@SPARES_ODB=$(SPARES_DB) SPARES_CHAINS=$(SPARES_CHAINS) SPARES_OUT=$(SPARES_OUT) \
	  openroad -exit -no_init -no_splash -threads $(SPARES_THREADS) scripts/check_spares.tcl \
	  > $(SPARES_OUT)/check.log 2>&1; \
	  status=$$?; grep 'check-spares' $(SPARES_OUT)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS check-spares' $(SPARES_OUT)/check.log; then \
	    grep -q '^FAIL check-spares' $(SPARES_OUT)/check.log || echo "FAIL check-spares openroad ended with status $$status"; \
	    echo "see $(SPARES_OUT)/check.log"; exit 1; \
	  fi

# The case has two clusters. The first is sound and must pass unnamed. The second has a NAND2 driving
# a functional net, a NOR2 input on a logic net, an AOI21 left out of the dont_touch list and a flop
# with D on a logic net, its clock behind an AND gate and no place on the chain. A fence over the east
# end is skipped, so the worst point is (48.5, 0.5), 18.69 um from the second cluster. The second run
# names a database that does not exist.
CHECKS_BUILD ?= build/checks
SPARES_SELFTEST_OUT = $(CHECKS_BUILD)/spares-selftest

check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST_OUT)
	@log=$(SPARES_SELFTEST_OUT)/bad.log; \
	SPARES_DEF=tests/cases/spares_bad.def SPARES_LEFS="$(SPARES_CASE_LEFS)" \
	SPARES_DONT_TOUCH=tests/cases/spares_bad_dont_touch.txt SPARES_CHAINS=tests/cases/spares_bad_chains.txt \
	SPARES_OUT=$(SPARES_SELFTEST_OUT)/bad \
	  openroad -exit -no_init -no_splash -threads $(SPARES_THREADS) scripts/check_spares.tcl > $$log 2>&1; \
	  status=$$?; grep 'check-spares' $$log; \
	  found=0; \
	  for pattern in \
	    'problem: spare_c1_r0_nand2_0/Y drives n_sum,' \
	    'problem: spare_c1_r0_nor2_1/B is on n_enable, .* not a tie cell' \
	    'problem: spare_c1_r0_aoi21_0 lost dont_touch' \
	    'problem: spare_c1_r0_flop_0/D is on n_enable, .* not a tie cell' \
	    'problem: spare_c1_r0_flop_0/CLK is on n_gated, which no clock port drives' \
	    'problem: spare_c1_r0_flop_0 is on no chain' \
	    'problem: point (48.50, 0.50) is 18.69 um from the nearest cluster (c1_r0)'; do \
	    if grep -q "$$pattern" $$log; then found=$$((found + 1)); else echo "not found: $$pattern"; fi; \
	  done; \
	  bad=0; \
	  if [ $$status -ne 0 ] && [ $$found -eq 7 ] && grep -q '^FAIL check-spares 7 problem(s)$$' $$log \
	    && ! grep -q 'problem: .*c0_r0' $$log \
	    && grep -q '^c1_r0 *29.97 *2.97 *1 *2 *1 *2 *2 *1 *1 *1 *1 *12$$' $(SPARES_SELFTEST_OUT)/bad/spares.txt; \
	  then bad=1; fi; \
	log=$(SPARES_SELFTEST_OUT)/missing.log; \
	SPARES_ODB=$(SPARES_SELFTEST_OUT)/missing.odb SPARES_CHAINS=tests/cases/spares_bad_chains.txt \
	SPARES_OUT=$(SPARES_SELFTEST_OUT)/missing \
	  openroad -exit -no_init -no_splash -threads $(SPARES_THREADS) scripts/check_spares.tcl > $$log 2>&1; \
	  status=$$?; grep 'check-spares' $$log; \
	  missing=0; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL check-spares cannot read .*missing.odb' $$log; then missing=1; fi; \
	echo "planted faults found: $$found of 7, missing database failed: $$missing"; \
	if [ $$bad -eq 1 ] && [ $$missing -eq 1 ]; then echo "PASS check-spares-selftest"; \
	else echo "FAIL check-spares-selftest"; exit 1; fi
