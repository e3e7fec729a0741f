# HAND-OFF VIEWS
HANDOFF_OUT ?= build/handoff
HANDOFF_ODB ?= build/flow/results/asap7/rxv/eco/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_MACROS ?= build/flow/tech/macros.mk
HANDOFF_THREADS ?= 4
HANDOFF_PINS ?= flow/pins/rxv_pins.txt

# Only extracted parasitics are handed off. Placement estimates serve trials on an unrouted database.
HANDOFF_PARASITICS ?= extracted

HANDOFF_VIEWS := rxv_top.gds rxv_top.lef rxv_top.v rxv_top_pg.v rxv_top.spef \
  rxv_top_ss.lib rxv_top_ff.lib rxv_top_func.sdc rxv_top_shift.sdc rxv_top_pins.txt rxv_top_scan_chains.txt
HANDOFF_FILES := $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS) MANIFEST)
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_DATABASE := $(wildcard $(HANDOFF_ODB))
HANDOFF_SCRIPT := flow/scripts/write_views.tcl
HANDOFF_CONSTRAINTS := constraints/scan_ports.tcl /opt/signoff/sdc.tcl

# One openroad session for each view. A session that fails or writes an empty file leaves nothing behind.
handoff_session = echo "handoff $(1)" && mkdir -p $(HANDOFF_LOGS) && \
  { HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MACROS=$(HANDOFF_MACROS) \
    HANDOFF_SPEF=$(HANDOFF_OUT)/rxv_top.spef HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(2) \
    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
    && $(foreach file,$(3),[ -s $(file) ] &&) true; } \
  || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $(3); echo "FAIL handoff $(1), see $(HANDOFF_LOGS)/$(1).log"; exit 1; }

.PHONY: handoff handoff-check handoff-source handoff-gds-source handoff-selftest
.PHONY: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc
handoff: handoff-check

handoff-gds: $(HANDOFF_OUT)/rxv_top.gds
handoff-lef: $(HANDOFF_OUT)/rxv_top.lef
handoff-netlist: $(HANDOFF_OUT)/rxv_top.v $(HANDOFF_OUT)/rxv_top_pg.v
handoff-spef: $(HANDOFF_OUT)/rxv_top.spef
handoff-lib: $(HANDOFF_OUT)/rxv_top_ss.lib $(HANDOFF_OUT)/rxv_top_ff.lib
handoff-sdc: $(HANDOFF_OUT)/rxv_top_func.sdc $(HANDOFF_OUT)/rxv_top_shift.sdc

handoff-check: $(HANDOFF_FILES) | handoff-source
	CHECK_DIR=$(HANDOFF_OUT) CHECK_ODB=$(HANDOFF_ODB) CHECK_PINS=$(HANDOFF_PINS) \
	CHECK_MACROS=$(HANDOFF_MACROS) CHECK_THREADS=$(HANDOFF_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/scripts/check_views.tcl

handoff-source:
	@[ -f "$(HANDOFF_ODB)" ] || { echo "FAIL handoff no final database $(HANDOFF_ODB) (set HANDOFF_ODB)"; exit 1; }
	@[ "$(HANDOFF_PARASITICS)" = extracted ] || echo "WARNING handoff SPEF and Liberty from $(HANDOFF_PARASITICS) parasitics, for trials only"

handoff-gds-source:
	@[ -f "$(HANDOFF_GDS)" ] || { echo "FAIL handoff no GDS $(HANDOFF_GDS) (set HANDOFF_GDS)"; exit 1; }

# LAYOUT AND ABSTRACT
$(HANDOFF_OUT)/rxv_top.gds: $(wildcard $(HANDOFF_GDS)) | handoff-gds-source
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_OUT)/rxv_top.lef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPT) | handoff-source
	@$(call handoff_session,lef,HANDOFF_VIEW=lef,$@)

# NETLISTS
$(HANDOFF_OUT)/rxv_top.v $(HANDOFF_OUT)/rxv_top_pg.v &: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPT) | handoff-source
	@$(call handoff_session,netlist,HANDOFF_VIEW=netlist,$(HANDOFF_OUT)/rxv_top.v $(HANDOFF_OUT)/rxv_top_pg.v)

# PARASITICS
$(HANDOFF_OUT)/rxv_top.spef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPT) | handoff-source
	@$(call handoff_session,spef,HANDOFF_VIEW=spef,$@)

# TIMING MODELS
# RXV_VIEW drops the input driver from the SDC, and each corner has a session of its own.
$(HANDOFF_OUT)/rxv_top_%.lib: $(HANDOFF_OUT)/rxv_top.spef constraints/rxv_func.sdc $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPT) | handoff-source
	@$(call handoff_session,lib_$*,HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_SDC=constraints/rxv_func.sdc RXV_VIEW=1,$@)

# CONSTRAINTS
$(HANDOFF_OUT)/rxv_top_func.sdc: $(HANDOFF_OUT)/rxv_top.spef constraints/rxv_func.sdc $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPT) | handoff-source
	@$(call handoff_session,sdc_func,HANDOFF_VIEW=sdc HANDOFF_MODE=func HANDOFF_SDC=constraints/rxv_func.sdc,$@)

# Shift as the flow times it, with scan_en free: held at 1, it stops every ASAP7 clock gate in OpenSTA.
$(HANDOFF_OUT)/rxv_top_shift.sdc: $(HANDOFF_OUT)/rxv_top.spef constraints/rxv_shift.sdc $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPT) | handoff-source
	@$(call handoff_session,sdc_shift,HANDOFF_VIEW=sdc HANDOFF_MODE=shift HANDOFF_SDC=constraints/rxv_shift.sdc,$@)

# PIN ORDER
$(HANDOFF_OUT)/rxv_top_pins.txt: $(HANDOFF_PINS)
	mkdir -p $(HANDOFF_OUT)
	cp $< $@

# SCAN CHAIN ORDER
# Written by the stitching after global placement (flow/hooks/scan_stitch.tcl); the later stages keep it.
HANDOFF_CHAINS ?= build/flow/results/asap7/rxv/base/scan_chains.txt

$(HANDOFF_OUT)/rxv_top_scan_chains.txt: $(wildcard $(HANDOFF_CHAINS))
	@[ -s "$(HANDOFF_CHAINS)" ] || { echo "FAIL handoff no scan chain order $(HANDOFF_CHAINS)"; exit 1; }
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_CHAINS) $@

# MANIFEST
# Rewritten on every call, so that it names the run, checkout and tools of the latest one. Name the
# run on the command line (make signoff HANDOFF_RUN=final_4), which reaches this sub-make too.
HANDOFF_RUN ?= unnamed

handoff_corner = $(shell sed -n 's/^ *nom_$(2) *: *\([^;]*\);.*/\1/p' $(1))
handoff_source.rxv_top.gds = $(HANDOFF_GDS)
handoff_source.rxv_top.lef = $(HANDOFF_ODB), abstract with occupied layers blocked
handoff_source.rxv_top.v = $(HANDOFF_ODB), without fill, tap and decap cells
handoff_source.rxv_top_pg.v = $(HANDOFF_ODB), without fill, tap and decap cells, with supply pins
handoff_source.rxv_top.spef = $(HANDOFF_ODB), $(HANDOFF_PARASITICS) parasitics, the one ASAP7 RC set
handoff_source.rxv_top_ss.lib = $(HANDOFF_ODB) and rxv_top.spef, func mode without input drivers, \
  SS $(call handoff_corner,$(HANDOFF_OUT)/rxv_top_ss.lib,voltage) V $(call handoff_corner,$(HANDOFF_OUT)/rxv_top_ss.lib,temperature) C
handoff_source.rxv_top_ff.lib = $(HANDOFF_ODB) and rxv_top.spef, func mode without input drivers, \
  FF $(call handoff_corner,$(HANDOFF_OUT)/rxv_top_ff.lib,voltage) V $(call handoff_corner,$(HANDOFF_OUT)/rxv_top_ff.lib,temperature) C
handoff_source.rxv_top_func.sdc = $(HANDOFF_ODB) and rxv_top.spef, func mode, reference pins chosen at SS
handoff_source.rxv_top_shift.sdc = $(HANDOFF_ODB) and rxv_top.spef, shift mode with scan_mode at 1 \
  and scan_en timed in each domain, reference pins chosen at SS
handoff_source.rxv_top_pins.txt = $(HANDOFF_PINS)
handoff_source.rxv_top_scan_chains.txt = $(HANDOFF_CHAINS), chain, clock, position from scan_in, flop

.PHONY: handoff-revision
handoff-revision:

$(HANDOFF_OUT)/MANIFEST: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS)) handoff-revision
	@commit=$$(git rev-parse HEAD) && status=$$(git status --porcelain) \
	  && openroad_version=$$(openroad -version 2>&1) && yosys_version=$$(yosys -V 2>&1) \
	  && klayout_version=$$(klayout -v 2>&1) && signoff_version=$$(signoff --version 2>&1) \
	  || { echo "FAIL handoff the commit or a tool version could not be read for the MANIFEST"; exit 1; }; \
	if [ -z "$$status" ]; then tree=clean; else tree="dirty, $$(printf '%s\n' "$$status" | wc -l) paths changed or untracked"; fi; \
	{ \
	  printf '%-18s %s\n' \
	    run "$(HANDOFF_RUN)" \
	    commit "$$commit" \
	    tree "$$tree" \
	    openroad "$${openroad_version% }" \
	    yosys "$$yosys_version" \
	    klayout "$$klayout_version" \
	    signoff "$$signoff_version"; \
	  echo; \
	  printf '%-18s %10s  %s\n' view bytes source; \
	  $(foreach view,$(HANDOFF_VIEWS),printf '%-18s %10s  %s\n' $(view) $$(stat -c %s $(HANDOFF_OUT)/$(view)) "$(handoff_source.$(view))";) \
	} > $@.tmp && mv $@.tmp $@

# CHECK SELF-TEST
# A small die with three ports and a folder of bad views. Every line of handoff_problems.txt must be
# reported: among them a LEF 1 um too tall, a GDS that is text, a fast model as slow as the slow one,
# a model written with an input driver, an SDC that sources a file, a MANIFEST with a stale size and
# a shift SDC that holds scan_en at 1, so that two of three scan flops behind a clock gate lose their
# clock. The same netlist with scan_en free must then have every scan flop and port timed.
HANDOFF_SELFTEST_OUT ?= build/handoff-selftest

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST_OUT)
	mkdir -p $(HANDOFF_SELFTEST_OUT)/views/logs
	cp tests/cases/handoff_wrong_size.lef $(HANDOFF_SELFTEST_OUT)/views/rxv_top.lef
	cp tests/cases/handoff_missing_pin.lib $(HANDOFF_SELFTEST_OUT)/views/rxv_top_ss.lib
	cp tests/cases/handoff_missing_pin.lib $(HANDOFF_SELFTEST_OUT)/views/rxv_top_ff.lib
	cp tests/cases/handoff_lib_driver.sdc $(HANDOFF_SELFTEST_OUT)/views/logs/lib_ss.sdc
	cp tests/cases/handoff_lib_driver.sdc $(HANDOFF_SELFTEST_OUT)/views/logs/lib_ff.sdc
	cp tests/cases/handoff_sources_file.sdc $(HANDOFF_SELFTEST_OUT)/views/rxv_top_func.sdc
	cp tests/cases/shift_scan_en_held.sdc $(HANDOFF_SELFTEST_OUT)/views/rxv_top_shift.sdc
	cp tests/cases/handoff_wrong_size.lef $(HANDOFF_SELFTEST_OUT)/views/rxv_top.gds
	cp tests/cases/handoff_manifest.txt $(HANDOFF_SELFTEST_OUT)/views/MANIFEST
	cp flow/pins/rxv_pins.txt $(HANDOFF_SELFTEST_OUT)/views/rxv_top_pins.txt
	cp tests/cases/handoff_scan_chains_gap.txt $(HANDOFF_SELFTEST_OUT)/views/rxv_top_scan_chains.txt
	cp tests/cases/handoff_shift_gated.v $(HANDOFF_SELFTEST_OUT)/views/rxv_top.v
	touch $(HANDOFF_SELFTEST_OUT)/views/rxv_top_pg.v
	printf '*SPEF "IEEE 1481-1998"\n*DESIGN "rxv_top"\n*D_NET clk_core 0.1\n*END\n' > $(HANDOFF_SELFTEST_OUT)/views/rxv_top.spef
	mkdir -p $(HANDOFF_SELFTEST_OUT)/shift_free
	cp tests/cases/handoff_shift_gated.v $(HANDOFF_SELFTEST_OUT)/shift_free/rxv_top.v
	cp tests/cases/handoff_shift_free.sdc $(HANDOFF_SELFTEST_OUT)/shift_free/rxv_top_shift.sdc
	cp tests/cases/handoff_shift_chain.txt $(HANDOFF_SELFTEST_OUT)/shift_free/rxv_top_scan_chains.txt
	CHECK_DIR=$(HANDOFF_SELFTEST_OUT)/views CHECK_DEF=tests/cases/handoff_die.def \
	CHECK_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef CHECK_PINS=flow/pins/rxv_pins.txt \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/check_views.tcl \
	  > $(HANDOFF_SELFTEST_OUT)/check.log 2>&1; \
	  status=$$?; log=$(HANDOFF_SELFTEST_OUT)/check.log; cat $$log; \
	  failed=0; \
	  while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $$log || { echo "not found: $$expected"; failed=1; }; \
	  done < tests/cases/handoff_problems.txt; \
	  [ $$status -ne 0 ] && grep -q '^FAIL check-handoff' $$log || failed=1; \
	CHECK_DIR=$(HANDOFF_SELFTEST_OUT)/shift_free \
	  sta -no_init -no_splash -exit -threads 1 flow/scripts/check_shift_clocks.tcl > $(HANDOFF_SELFTEST_OUT)/shift_free.log 2>&1; \
	  status=$$?; log=$(HANDOFF_SELFTEST_OUT)/shift_free.log; cat $$log; \
	  for expected in 'scan flops 3 (3 in the chain order), with no clock 0' 'scan ports 2, untimed 0' 'done, 0 problems'; do \
	    grep -qxF -- "shift-clocks $$expected" $$log || { echo "not found: shift-clocks $$expected"; failed=1; }; \
	  done; \
	  [ $$status -eq 0 ] || failed=1; \
	  if [ $$failed -eq 0 ]; then echo "PASS handoff-selftest"; else echo "FAIL handoff-selftest"; exit 1; fi
