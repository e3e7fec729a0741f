# ORFS flow of rxv_top. Included by the top-level Makefile, or run as make -f flow/rxv.mk TARGET.

RXV_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
RXV_BUILD ?= build/flow
RXV_WORK  := $(abspath $(RXV_ROOT)/$(RXV_BUILD))
RXV_RESULTS := $(RXV_WORK)/results/asap7/rxv/base
RXV_THREADS := 6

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
.PHONY: synth floorplan place place-gp cts route finish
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

finish: route
	$(RXV_ORFS) finish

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

# LAYOUT PICTURE
RXV_IMAGE_ODB ?= $(RXV_RESULTS)/3_place.odb

.PHONY: layout-image
layout-image:
	cd $(RXV_ROOT) && RXV_ODB=$(RXV_IMAGE_ODB) RXV_IMAGE=$(RXV_ROOT)/runs/place_1.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/scripts/layout_image.tcl
