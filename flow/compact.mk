# Release 1.2: the compact derivative rxv_compact. Release 1.1's function laid out again from synthesis
# on the derivative's outline, in a build folder of its own. Its sources are the RTL and bench of release
# 1.0 with release 1.1's patches (eco/ecn_*.patch) and the register bridge mend (eco/reg_bridge_*.patch),
# which releases 1.0 and 1.1 do not carry. The stage targets of flow/rxv.mk run with the derivative's
# configuration (flow/compact/config.mk), so that the files that releases 1.0 and 1.1 build from stay as
# they are.

# PATCHED SOURCES
COMPACT_SRC     := build/compact-src/src
COMPACT_DESIGN  := build/compact-src/design.json
COMPACT_PATCHES := eco/ecn_rtl.patch eco/ecn_bench.patch eco/reg_bridge_rtl.patch $(wildcard eco/reg_bridge_bench.patch)
COMPACT_RTL      = $(addprefix $(COMPACT_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(COMPACT_DESIGN): $(COMPACT_PATCHES) design.json flow/scripts/patched_sources.sh $(wildcard rtl/*.sv tb/*.sv)
	flow/scripts/patched_sources.sh $(COMPACT_SRC) $@ $(COMPACT_PATCHES)

.PHONY: compact-src
compact-src: $(COMPACT_DESIGN)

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
  RXV_VERILOG_FILES="$(abspath $(COMPACT_RTL))"
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(RXV_ROOT)/flow/rxv.mk RXV_BUILD=$(COMPACT_BUILD)/flow \
  RXV_THREADS=$(COMPACT_THREADS) 'RXV_ORFS=$(COMPACT_ORFS)'

# STAGES
# Each runs the stages before it that are out of date, as ORFS does.
COMPACT_STAGES := synth floorplan place-gp place cts route
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-eco compact-finish compact-final-timing
$(addprefix compact-,$(COMPACT_STAGES)): compact-src
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

# POST-ROUTE ECO
# COMPACT_ECO chooses the stage between route and finish:
# - slew (the default): one round of release 1.0's ECO stage (flow/rxv.mk, flow/stages/eco_hold.tcl) that
#   repairs slew and capacitance alone (RXV_ECO_SLEW_ONLY), on the flow's extraction of the routed wires,
#   to RXV_ECO_SLEW_MARGIN (10%) inside the limits. Placement and global route repair on estimated wires,
#   which understate the slew at the far loads of a net with many loads: on compact_6's routed wires the
#   mean rise from driver to worst load was 68 ps on nets of 64 loads or more, against 13 ps estimated,
#   and three nets of the scan_en tree, of 77 to 83 loads, reached 0.308 to 0.333 ns against 0.32 ns
#   (runs/compact_7.rst). The flow's extraction gave the same slews as sign-off's there. Timing
#   repair does not run, so a timing path changes only where one of its nets misses slew: in
#   compact_7 the select net ahead of desc_data took one buffer, and setup at SS went from +23.1 to
#   +29.7 ps at sign-off.
# - none: the routed database finished as it is (compact_5, compact_6).
# - rounds: two rounds of the whole ECO stage (slew, setup and hold). In compact_4 round 1 took setup
#   from +13.4 to -12.0 ps and round 2 to -43.3 ps, on a select net of 92 sinks ahead of desc_data that
#   they routed again or buffered (runs/compact_4.rst), so they stay outside the default build.
#   Round 1 is release 1.0's ECO stage on the routed database. Its route takes hold margin back on nets
#   that it routes again without repairing them: in compact_release_1 the wire of ctx_data[81], split on
#   a pin and routed again shorter, took u_ctx_store.held_static[81] from +11.4 to +8.2 ps at FF, under
#   the flow's 10 ps margin. Round 2 runs the same script on round 1's database with its own
#   extraction, in the same variant, so that the finish and sign-off read eco/ as before. It repairs
#   every endpoint under RXV_ECO_HOLD_MARGIN again, and keeps round 1's database when nothing misses.
#   Round 1's result is kept as eco/5_5_eco_round1.odb. The incremental global route starts ahead of
#   the wires' timing there (RXV_ECO_GRT_FIRST): on round 1's database, started after read_spef as in
#   round 1, repair stopped with EST-0104.
COMPACT_ECO ?= slew
COMPACT_ROUND2 := $(COMPACT_ECO_RESULTS)/5_6_eco_round2.txt
COMPACT_ECO_ENV = RXV_ECO_SPEF=$(COMPACT_ECO_RESULTS)/5_4_eco_in.spef RXV_ECO_SETUP_MARGIN=$(RXV_ECO_SETUP_MARGIN) \
  RXV_ECO_SLEW_MARGIN=$(RXV_ECO_SLEW_MARGIN)

ifeq ($(COMPACT_ECO),none)
compact-eco: compact-route
	mkdir -p $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_LOGS)
	cp -p $(COMPACT_RESULTS)/5_route.odb $(COMPACT_RESULTS)/5_route.sdc $(COMPACT_ECO_RESULTS)/
	echo "ECO: none (COMPACT_ECO=none), the routed database finished as it is" | tee $(COMPACT_ECO_RESULTS)/eco_rounds.txt

compact-finish: compact-eco
	$(COMPACT_ORFS) FLOW_VARIANT=eco do-finish
	$(COMPACT_ORFS) FLOW_VARIANT=eco do-gds
else ifeq ($(COMPACT_ECO),slew)
compact-eco: compact-src
	RXV_ECO_SLEW_ONLY=1 $(COMPACT_FLOW) eco
	grep -hE '^ECO' $(COMPACT_ECO_LOGS)/5_4_eco.log | tee $(COMPACT_ECO_RESULTS)/eco_rounds.txt

compact-finish: compact-eco
	$(COMPACT_FLOW) finish
else ifeq ($(COMPACT_ECO),rounds)
compact-eco: compact-src
	$(COMPACT_FLOW) eco
	$(MAKE) --no-print-directory $(COMPACT_ROUND2)

$(COMPACT_ROUND2): $(COMPACT_ECO_RESULTS)/5_route.odb
	@[ ! -f $(COMPACT_ECO_RESULTS)/eco_not_applied.txt ] || { echo "ECO round 2: round 1 was not applied"; exit 1; }
	cp $(COMPACT_ECO_RESULTS)/5_route.odb $(COMPACT_ECO_RESULTS)/5_5_eco_round1.odb
	cp $(COMPACT_ECO_RESULTS)/5_route.sdc $(COMPACT_ECO_RESULTS)/5_5_eco_round1.sdc
	cp $(COMPACT_ECO_RESULTS)/5_route.odb $(COMPACT_ECO_RESULTS)/5_4_eco_in.odb
	cp $(COMPACT_ECO_RESULTS)/5_route.sdc $(COMPACT_ECO_RESULTS)/5_4_eco_in.sdc
	RXV_ODB=$(COMPACT_ECO_RESULTS)/5_4_eco_in.odb RXV_SPEF=$(COMPACT_ECO_RESULTS)/5_4_eco_in.spef \
	  $(RXV_OPENROAD) flow/scripts/extract_spef.tcl > $(COMPACT_ECO_LOGS)/5_6_eco_round2_extract.log 2>&1
	$(COMPACT_ECO_ENV) RXV_ECO_GRT_FIRST=1 $(COMPACT_ORFS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(RXV_ROOT)/flow/stages/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_round2 > /dev/null \
	  || { grep -E '^ECO|ERROR|FLW-' $(COMPACT_ECO_LOGS)/5_6_eco_round2.log | tail -20; exit 1; }
	if grep -q '^ECO: nothing to repair' $(COMPACT_ECO_LOGS)/5_6_eco_round2.log; then \
	  cp $(COMPACT_ECO_RESULTS)/5_5_eco_round1.odb $(COMPACT_ECO_RESULTS)/5_route.odb; \
	  cp $(COMPACT_ECO_RESULTS)/5_5_eco_round1.sdc $(COMPACT_ECO_RESULTS)/5_route.sdc; \
	fi
	grep -hE '^ECO' $(COMPACT_ECO_LOGS)/5_6_eco_round2.log | sed 's/^ECO/ECO round 2/' | tee $@

compact-finish: compact-eco
	$(COMPACT_FLOW) finish
else
$(error COMPACT_ECO is slew, none or rounds, not '$(COMPACT_ECO)')
endif

compact-final-timing:
	$(COMPACT_FLOW) final-timing

# CHECKS THROUGH GLOBAL PLACEMENT
COMPACT_EARLY_OUT ?= build/signoff/rxv_compact.early

# The floorplan and scan check reads the results as they are; compact-ci builds them first.
.PHONY: compact-check compact-early compact-ci
compact-check:
	RXV_RESULTS=$(COMPACT_RESULTS) RXV_PIN_TABLE=flow/compact/pins.txt RXV_FLOW_CONFIG=$(COMPACT_CONFIG) \
	  openroad -exit -no_init -threads $(COMPACT_THREADS) scripts/check_floorplan.tcl

compact-early:
	signoff run signoff/rxv_compact.toml --early $(COMPACT_RESULTS)/3_3_place_gp.odb --out $(COMPACT_EARLY_OUT)

compact-ci: compact-place-gp
	@failed=0; \
	$(MAKE) --no-print-directory compact-check || failed=1; \
	$(MAKE) --no-print-directory compact-early || failed=1; \
	exit $$failed

# POWER FEED POINTS
.PHONY: compact-power-sources
compact-power-sources: compact-floorplan
	RXV_ODB=$(COMPACT_RESULTS)/2_floorplan.odb RXV_POWER_TOML=signoff/rxv_compact.power.toml \
	  $(RXV_OPENROAD) flow/scripts/bump_sources.tcl

# CHECKS OF THE FINAL DATABASE
# The project's own checks, on the derivative's final database and its patched RTL, in a folder of their own.
# The shift check takes the derivative's macro list: a clean checkout has no release 1.0 build (compact_release_1
# failed on build/flow/tech/macros.mk).
COMPACT_CHECKS := build/checks-compact
COMPACT_FLOW_RESULTS := $(COMPACT_WORK)/results/asap7/rxv

.PHONY: compact-checks
compact-checks: compact-src
	@failed=0; \
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(COMPACT_FINAL) CHECKS_BUILD=$(COMPACT_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_DB=$(COMPACT_FINAL) CHECKS_BUILD=$(COMPACT_CHECKS) || failed=1; \
	XCHECK_ROOT=$(COMPACT_SRC) $(MAKE) --no-print-directory check-x-after-reset CHECKS_BUILD=$(COMPACT_CHECKS) || failed=1; \
	SHIFT_MACRO_LIST=$(COMPACT_WORK)/tech/macros.mk \
	  $(MAKE) --no-print-directory check-shift-hold SHIFT_DB=$(COMPACT_ECO_RESULTS)/5_route.odb CHECKS_BUILD=$(COMPACT_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(COMPACT_FINAL) SPARES_CHAINS=$(COMPACT_RESULTS)/scan_chains.txt \
	  SPARES_OUT=$(COMPACT_CHECKS)/spares || failed=1; \
	exit $$failed

# SIGN-OFF
.PHONY: compact-signoff-function compact-signoff-full compact-signoff-record compact-signoff-release
compact-signoff-function: compact-src
	signoff run signoff/rxv_compact.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/rxv_compact.function

compact-signoff-full: compact-src
	signoff run signoff/rxv_compact.toml -j $(SIGNOFF_CORES) --out build/signoff/rxv_compact

compact-signoff-record: compact-src
	signoff run signoff/rxv_compact.toml -j $(SIGNOFF_CORES) --record --out build/signoff/rxv_compact

compact-signoff-release: compact-src
	signoff run signoff/rxv_compact.toml -j $(SIGNOFF_CORES) --release --out build/signoff/rxv_compact.release

# HAND-OFF VIEWS
# The MANIFEST names the run: make compact COMPACT_RUN=NAME.
COMPACT_RUN ?=

.PHONY: compact-handoff
compact-handoff:
	@[ -n "$(COMPACT_RUN)" ] || { echo "FAIL compact-handoff no run named (make compact COMPACT_RUN=NAME)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=build/handoff-compact HANDOFF_ODB=$(COMPACT_FINAL) \
	  HANDOFF_CHAINS=$(COMPACT_RESULTS)/scan_chains.txt HANDOFF_MACROS=$(COMPACT_WORK)/tech/macros.mk \
	  HANDOFF_PINS=flow/compact/pins.txt HANDOFF_RUN=$(COMPACT_RUN)

# REPORTS
# Hold buffers by cause and stage, clock tree, power by group and hold at the ports, on the final database.
COMPACT_REPORT_VARS = CHECKS_BUILD=$(COMPACT_CHECKS) FLOW_RESULTS=$(COMPACT_FLOW_RESULTS) \
  POWER_SIGNOFF=build/signoff/rxv_compact POWER_CONFIG=signoff/rxv_compact.toml \
  CLOCK_SIGNOFF_PARASITICS=build/signoff/rxv_compact/parasitics CLOCK_MACRO_LIST=$(COMPACT_WORK)/tech/macros.mk

.PHONY: compact-reports
compact-reports:
	@failed=0; \
	for report in report-clock-tree report-hold-buffers report-power-groups report-port-hold; do \
	  $(MAKE) --no-print-directory $$report $(COMPACT_REPORT_VARS) || failed=1; \
	done; \
	exit $$failed

# WHOLE DERIVATIVE
# The flow to GDS, then the floorplan check, the project's checks, the whole sign-off, the hand-off views
# and the reports. The steps after the flow go on past a failure, so that every miss is known.
COMPACT_STEPS := compact-final-timing compact-check compact-checks compact-signoff-full compact-handoff compact-reports

.PHONY: compact
compact: compact-finish
	@passed=0; failed=0; \
	for step in $(COMPACT_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "compact: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# PICTURES
# The final layout in unit colours, and the congestion of the global route that went to detailed routing.
COMPACT_IMAGE ?= runs/compact_1_units.png
COMPACT_CONGESTION_IMAGE ?= runs/compact_1_congestion.png

.PHONY: compact-image compact-congestion-image
compact-image:
	$(MAKE) --no-print-directory layout-image RXV_IMAGE_ODB=$(COMPACT_FINAL) RXV_IMAGE=$(COMPACT_IMAGE)

compact-congestion-image:
	RXV_ODB=$(COMPACT_RESULTS)/5_1_grt.odb RXV_IMAGE=$(abspath $(COMPACT_CONGESTION_IMAGE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 4 flow/scripts/congestion_image.tcl
