# Release 1.2: the compact derivative rxv_compact. Release 1.1's function (the RTL of release 1.0 with
# eco/ecn_rtl.patch, from make ecn-src) laid out again from synthesis on the derivative's outline, in a
# build folder of its own. The stage targets of flow/rxv.mk run with the derivative's configuration
# (flow/compact/config.mk), so that the files that releases 1.0 and 1.1 build from stay as they are.

COMPACT_BUILD   ?= build/compact
COMPACT_WORK    := $(abspath $(COMPACT_BUILD)/flow)
COMPACT_RESULTS := $(COMPACT_WORK)/results/asap7/rxv/base
COMPACT_LOGS    := $(COMPACT_WORK)/logs/asap7/rxv/base
COMPACT_ECO_RESULTS := $(COMPACT_WORK)/results/asap7/rxv/eco
COMPACT_ECO_LOGS    := $(COMPACT_WORK)/logs/asap7/rxv/eco
COMPACT_FINAL   := $(COMPACT_ECO_RESULTS)/6_final.odb
COMPACT_CONFIG  := flow/compact/config.mk
# Pinned, as for release 1.0: a run repeats exactly only at one thread count.
COMPACT_THREADS := 12

COMPACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RXV_ROOT)/$(COMPACT_CONFIG) \
  WORK_HOME=$(COMPACT_WORK) NUM_CORES=$(COMPACT_THREADS) DONT_USE_CELLS="$(RXV_DONT_USE)" \
  RXV_VERILOG_FILES="$(abspath $(ECN_RTL))"
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(RXV_ROOT)/flow/rxv.mk RXV_BUILD=$(COMPACT_BUILD)/flow \
  RXV_THREADS=$(COMPACT_THREADS) 'RXV_ORFS=$(COMPACT_ORFS)'

# STAGES
# Each runs the stages before it that are out of date, as ORFS does.
COMPACT_STAGES := synth floorplan place-gp place cts route eco finish
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-final-timing
$(addprefix compact-,$(COMPACT_STAGES)): ecn-src
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

compact-final-timing:
	$(COMPACT_FLOW) final-timing

# CHECKS THROUGH GLOBAL PLACEMENT
COMPACT_EARLY_OUT ?= build/signoff/rxv_compact.early

.PHONY: compact-check compact-early compact-ci
compact-check: compact-place-gp
	RXV_RESULTS=$(COMPACT_RESULTS) RXV_PIN_TABLE=flow/compact/pins.txt RXV_FLOW_CONFIG=$(COMPACT_CONFIG) \
	  openroad -exit -no_init -threads $(COMPACT_THREADS) scripts/check_floorplan.tcl

compact-early: compact-place-gp
	signoff run signoff/rxv_compact.toml --early $(COMPACT_RESULTS)/3_3_place_gp.odb --out $(COMPACT_EARLY_OUT)

compact-ci: compact-check compact-early

# POWER FEED POINTS
.PHONY: compact-power-sources
compact-power-sources: compact-floorplan
	RXV_ODB=$(COMPACT_RESULTS)/2_floorplan.odb RXV_POWER_TOML=signoff/rxv_compact.power.toml \
	  $(RXV_OPENROAD) flow/scripts/bump_sources.tcl
