# ORFS flow of rxv_top. Included by the top-level Makefile, or run as make -f flow/rxv.mk TARGET.

RXV_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
RXV_BUILD ?= build/flow
RXV_WORK  := $(abspath $(RXV_ROOT)/$(RXV_BUILD))
RXV_RESULTS := $(RXV_WORK)/results/asap7/rxv/base
# Pinned, since a run repeats exactly only at one thread count. 12 of the machine's 15 cores: one
# build at a time, with room for the checks beside it.
RXV_THREADS := 12

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform overwrites this list, so it goes on the command line.
RXV_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RXV_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(RXV_ROOT)/flow/config.mk \
  WORK_HOME=$(RXV_WORK) \
  NUM_CORES=$(RXV_THREADS) \
  DONT_USE_CELLS="$(RXV_DONT_USE)" \
  $(if $(RXV_VERILOG_FILES),RXV_VERILOG_FILES="$(abspath $(RXV_VERILOG_FILES))")

# TECHNOLOGY
$(RXV_WORK)/tech/macros.mk: $(RXV_ROOT)/flow/tech/macros.tcl
	mkdir -p $(dir $@)
	tclsh $< $(FLOW_HOME)/platforms/asap7 $@ fakeram_256x64 fakeregfile_128x64

.PHONY: flow-tech
flow-tech: $(RXV_WORK)/tech/macros.mk

# The guard reads the RTL on its own ahead of synthesis, so that a withdrawn macro is named
# instead of surfacing as an unknown module. Synthesis repeats it on the design it read.
.PHONY: flow-withdrawn
flow-withdrawn: flow-tech
	$(RXV_ORFS) run-yosys WITHDRAWN_STANDALONE=1 RUN_YOSYS_ARGS="-q -c $(RXV_ROOT)/flow/tech/withdrawn_guard.tcl"

# Expected to fail: a deliberate reference to the withdrawn macro.
.PHONY: flow-withdrawn-case
flow-withdrawn-case: flow-tech
	$(RXV_ORFS) run-yosys WITHDRAWN_STANDALONE=1 DESIGN_NAME=withdrawn_macro_ref \
	  RXV_VERILOG_FILES=$(RXV_ROOT)/tests/cases/withdrawn_macro_ref.sv \
	  RUN_YOSYS_ARGS="-q -c $(RXV_ROOT)/flow/tech/withdrawn_guard.tcl"

# Passes only when the guard stops on the deliberate reference.
.PHONY: flow-withdrawn-selftest
flow-withdrawn-selftest: flow-tech
	@if $(MAKE) -s -f $(RXV_ROOT)/flow/rxv.mk flow-withdrawn-case > $(RXV_WORK)/withdrawn-case.log 2>&1; then \
	  echo "FAIL flow-withdrawn-selftest: the guard let the withdrawn macro through"; exit 1; \
	elif grep -q 'withdrawn macro referenced' $(RXV_WORK)/withdrawn-case.log; then \
	  echo "PASS flow-withdrawn-selftest"; \
	else \
	  tail -5 $(RXV_WORK)/withdrawn-case.log; echo "FAIL flow-withdrawn-selftest: the run failed for another reason"; exit 1; \
	fi

# STAGES
.PHONY: synth floorplan place place-gp cts route
synth: flow-withdrawn
	$(RXV_ORFS) synth

floorplan: synth
	$(RXV_ORFS) floorplan

place-gp: floorplan
	$(RXV_ORFS) $(RXV_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(RXV_ORFS) place

cts: place
	$(RXV_ORFS) cts

route: cts
	$(RXV_ORFS) route

# ECO
# Repair on the routed database with extracted wires, written as the route result of the variant
# eco, which the finishing stages then take. A database that misses nothing passes unchanged.
RXV_ECO_RESULTS := $(RXV_WORK)/results/asap7/rxv/eco
RXV_ECO_LOGS    := $(RXV_WORK)/logs/asap7/rxv/eco
RXV_ECO_ORFS     = $(RXV_ORFS) FLOW_VARIANT=eco
RXV_OPENROAD     = openroad -exit -no_init -no_splash -threads $(RXV_THREADS)
# ps of setup margin at the ECO, for the difference between the flow's extraction and sign-off's
RXV_ECO_SETUP_MARGIN := 5
# percent of slew and capacitance margin for the ECO's repair_design
RXV_ECO_SLEW_MARGIN := 10
# When the ECO's incremental global or detailed route stops (FLW-0941), its repaired and placed
# database is routed again as a whole (eco_reroute.tcl), and eco/eco_rerouted.txt says why. When that
# stops too, the variant eco takes the routed database unchanged and eco/eco_not_applied.txt says why,
# so that the finish and sign-off still run and judge it. Any other failure of the stage stops make.

.PHONY: eco eco-stage
eco: route
	$(MAKE) --no-print-directory -f $(RXV_ROOT)/flow/rxv.mk eco-stage

eco-stage: $(RXV_ECO_RESULTS)/5_route.odb

RXV_ECO_ENV = RXV_ECO_SPEF=$(RXV_ECO_RESULTS)/5_4_eco_in.spef RXV_ECO_SETUP_MARGIN=$(RXV_ECO_SETUP_MARGIN) \
  RXV_ECO_SLEW_MARGIN=$(RXV_ECO_SLEW_MARGIN)

$(RXV_ECO_RESULTS)/5_route.odb: $(RXV_RESULTS)/5_route.odb $(RXV_ROOT)/flow/stages/eco_hold.tcl $(RXV_ROOT)/flow/stages/eco_reroute.tcl
	mkdir -p $(RXV_ECO_RESULTS) $(RXV_ECO_LOGS)
	rm -f $(RXV_ECO_RESULTS)/eco_not_applied.txt $(RXV_ECO_RESULTS)/eco_rerouted.txt $(RXV_ECO_RESULTS)/5_4_eco_nets.txt \
	  $(RXV_ECO_LOGS)/5_5_eco_reroute.log
	cp $(RXV_RESULTS)/5_route.odb $(RXV_ECO_RESULTS)/5_4_eco_in.odb
	cp $(RXV_RESULTS)/5_route.sdc $(RXV_ECO_RESULTS)/5_4_eco_in.sdc
	RXV_ODB=$(RXV_ECO_RESULTS)/5_4_eco_in.odb RXV_SPEF=$(RXV_ECO_RESULTS)/5_4_eco_in.spef \
	  $(RXV_OPENROAD) $(RXV_ROOT)/flow/scripts/extract_spef.tcl > $(RXV_ECO_LOGS)/5_4_eco_extract.log 2>&1
	$(RXV_ECO_ENV) $(RXV_ECO_ORFS) run RUN_SCRIPT=$(RXV_ROOT)/flow/stages/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	|| { grep -q 'FLW-0941' $(RXV_ECO_LOGS)/5_4_eco.log || exit 1; \
	     grep 'FLW-0941\|ERROR' $(RXV_ECO_LOGS)/5_4_eco.log > $(RXV_ECO_RESULTS)/eco_rerouted.txt; \
	     echo "ECO: incremental routing stopped (eco/eco_rerouted.txt), routing the repaired database again as a whole"; \
	     $(RXV_ECO_ORFS) run RUN_SCRIPT=$(RXV_ROOT)/flow/stages/eco_reroute.tcl RUN_LOG_NAME_STEM=5_5_eco_reroute > /dev/null \
	     || { cp $(RXV_ECO_RESULTS)/5_4_eco_in.odb $(RXV_ECO_RESULTS)/5_route.odb; \
	          cp $(RXV_ECO_RESULTS)/5_4_eco_in.sdc $(RXV_ECO_RESULTS)/5_route.sdc; \
	          grep 'FLW-\|ERROR' $(RXV_ECO_LOGS)/5_5_eco_reroute.log > $(RXV_ECO_RESULTS)/eco_not_applied.txt; \
	          echo "ECO NOT APPLIED: its re-route stopped too (eco/eco_not_applied.txt);" \
	            "the variant eco carries the routed database unchanged"; }; }
	@grep -hE '^ECO|^\[ERROR' $(RXV_ECO_LOGS)/5_4_eco.log $$(ls $(RXV_ECO_LOGS)/5_5_eco_reroute.log 2>/dev/null)
	@test -s $@

# NETS WHOSE WIRES THE ECO CHANGED
# From the DEF before the repair and after the routing, against the list of nets that the ECO chose.
RXV_ECO_DEFS := $(RXV_ECO_RESULTS)/5_4_eco_before.def $(RXV_ECO_RESULTS)/5_4_eco_after.def

.PHONY: eco-wires eco-wires-selftest
eco-wires:
	@if [ -f $(RXV_ECO_RESULTS)/eco_not_applied.txt ]; then echo "eco-wires: the ECO was not applied"; \
	elif [ ! -f $(RXV_ECO_RESULTS)/5_4_eco_nets.txt ] && grep -q '^ECO: nothing to repair' $(RXV_ECO_LOGS)/5_4_eco.log; then \
	  echo "eco-wires: the ECO found nothing to repair, every wire kept"; \
	else python3 $(RXV_ROOT)/flow/scripts/eco_wires.py $(RXV_ECO_DEFS) --listed $(RXV_ECO_RESULTS)/5_4_eco_nets.txt \
	  --report $(RXV_ECO_LOGS)/eco_wires.txt; fi

# The case keeps one net, reroutes one that the ECO did not list and replaces a third by a new one.
# A DEF without nets must stop the count.
eco-wires-selftest:
	@python3 $(RXV_ROOT)/flow/scripts/eco_wires.py $(RXV_ROOT)/tests/cases/eco_wires_before.def \
	    $(RXV_ROOT)/tests/cases/eco_wires_after.def --listed $(RXV_ROOT)/tests/cases/eco_wires_listed.txt > $(RXV_WORK)/eco-wires-case.log 2>&1; \
	  counted=$$?; cat $(RXV_WORK)/eco-wires-case.log; \
	  python3 $(RXV_ROOT)/flow/scripts/eco_wires.py $(RXV_ROOT)/tests/cases/eco_wires_no_nets.def \
	    $(RXV_ROOT)/tests/cases/eco_wires_after.def > $(RXV_WORK)/eco-wires-empty.log 2>&1; \
	  empty=$$?; cat $(RXV_WORK)/eco-wires-empty.log; \
	  if [ $$counted -eq 0 ] && grep -q '^eco-wires nets 3, wires kept 1, changed 1, new 1, removed 1$$' $(RXV_WORK)/eco-wires-case.log \
	    && grep -q '^eco-wires changed although not listed by the ECO: 1$$' $(RXV_WORK)/eco-wires-case.log \
	    && [ $$empty -ne 0 ] && grep -q '^FAIL eco-wires .*: no NETS section' $(RXV_WORK)/eco-wires-empty.log; \
	  then echo "PASS eco-wires-selftest"; else echo "FAIL eco-wires-selftest"; exit 1; fi

# FINISH
# Fill, final report and GDS of the ECO variant. The ORFS step targets run without their
# prerequisites, which the variant does not hold.
.PHONY: finish
finish: eco
	$(RXV_ECO_ORFS) do-finish
	$(RXV_ECO_ORFS) do-gds

# TIMING OF THE FINAL DATABASE
# One corner a session, with the final report's extracted wires.
RXV_FINAL_ODB  := $(RXV_ECO_RESULTS)/6_final.odb
RXV_FINAL_SPEF := $(RXV_ECO_RESULTS)/6_final.spef

.PHONY: final-timing
final-timing:
	for corner in SS FF; do \
	  for mode in func shift; do \
	    RXV_ODB=$(RXV_FINAL_ODB) RXV_SPEF=$(RXV_FINAL_SPEF) RXV_CORNER=$$corner SCAN_CASE=$$([ $$mode = shift ] && echo 1 || echo 0) \
	    RXV_SDC=$(RXV_ROOT)/constraints/rxv_$$mode.sdc RXV_REPORT=$(RXV_ECO_LOGS)/final_timing_$${mode}_$$corner.txt \
	      $(RXV_OPENROAD) $(RXV_ROOT)/flow/scripts/report_timing.tcl > $(RXV_ECO_LOGS)/final_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	    echo "$$mode $$corner: $$(tr '\n' ' ' < $(RXV_ECO_LOGS)/final_timing_$${mode}_$$corner.txt)"; \
	  done; \
	done

# CHECKS THROUGH GLOBAL PLACEMENT
RXV_EARLY_OUT ?= build/signoff/rxv.early

.PHONY: flow-check flow-early flow-ci
flow-check: place-gp
	cd $(RXV_ROOT) && RXV_RESULTS=$(RXV_RESULTS) RXV_PIN_TABLE=flow/pins/rxv_pins.txt \
	  openroad -exit -no_init -threads $(RXV_THREADS) scripts/check_floorplan.tcl

flow-early: place-gp
	cd $(RXV_ROOT) && signoff run signoff/rxv.toml --early $(RXV_RESULTS)/3_3_place_gp.odb --out $(RXV_EARLY_OUT)

flow-ci: flow-check flow-early

.PHONY: flow-clean
flow-clean:
	rm -rf $(RXV_WORK)/results $(RXV_WORK)/logs $(RXV_WORK)/reports $(RXV_WORK)/objects

# POWER FEED POINTS
# Points on the M9 straps under the assumed bump pads, for signoff's drop analysis.
.PHONY: power-sources
power-sources: floorplan
	cd $(RXV_ROOT) && RXV_ODB=$(RXV_RESULTS)/2_floorplan.odb RXV_POWER_TOML=signoff/rxv.power.toml \
	  $(RXV_OPENROAD) flow/scripts/bump_sources.tcl

# LAYOUT PICTURE
RXV_IMAGE_ODB ?= $(RXV_ECO_RESULTS)/6_final.odb
RXV_IMAGE ?= runs/final_1.png

.PHONY: layout-image
layout-image:
	cd $(RXV_ROOT) && RXV_ODB=$(RXV_IMAGE_ODB) RXV_IMAGE=$(RXV_ROOT)/$(RXV_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/scripts/layout_image.tcl
