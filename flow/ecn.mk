# Release 1.1: the ECN change as an ECO on the routed database of release 1.0.
# The patches in eco/ go on a copy of the sources, so the RTL and scripts of 1.0 stay as they are.

ECN_SRC     := build/ecn/src
ECN_PATCHES := eco/ecn_rtl.patch $(wildcard eco/ecn_bench.patch)
ECN_DESIGN  := build/ecn/design.json
ECN_RTL      = $(addprefix $(ECN_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECN_RESULTS := $(RXV_WORK)/results/asap7/rxv/ecn
ECN_LOGS    := $(RXV_WORK)/logs/asap7/rxv/ecn
ECN_ORFS     = $(RXV_ORFS) FLOW_VARIANT=ecn

# PATCHED SOURCES
# design.json of the copy names the patched files from the project's root, as sign-off reads it.
$(ECN_DESIGN): $(ECN_PATCHES) design.json flow/scripts/patched_sources.sh $(wildcard rtl/*.sv tb/*.sv)
	flow/scripts/patched_sources.sh $(ECN_SRC) $@ $(ECN_PATCHES)

.PHONY: ecn-src ecn-synth
ecn-src: $(ECN_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The same flow settings as release 1.0. Only the RTL and its patch remake it, not the bench. This netlist is what the ECO copies its new logic from, and
# what sign-off proves the ECO's netlist against.
$(ECN_RESULTS)/1_2_yosys.v: eco/ecn_rtl.patch $(wildcard rtl/*.sv) flow/config.mk | $(ECN_DESIGN) flow-tech
	$(ECN_ORFS) RXV_VERILOG_FILES="$(abspath $(ECN_RTL))" synth

ecn-synth: $(ECN_RESULTS)/1_2_yosys.v

# ECO
# It starts from the final database of release 1.0, which make builds when it is missing, and writes
# the route result of the variant ecn.
ECN_START   := $(RXV_ECO_RESULTS)/6_final.odb
ECN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECN_LIBS     = $(sort $(wildcard $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT,$(ECN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
               $(ECN_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ECN_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
               $(ECN_LIB_DIR)/fakeram_256x64.lib $(ECN_LIB_DIR)/fakeregfile_128x64.lib
# ps of setup margin in the second round, on the ECO's own extraction
ECN_SETUP_MARGIN := 15
ECN_ENV = RXV_ROOT=$(RXV_ROOT) RXV_ECN_SYNTH=$(ECN_RESULTS)/1_2_yosys.v RXV_ECN_LIBS="$(ECN_LIBS)" \
  RXV_BASE_CHAINS=$(RXV_RESULTS)/scan_chains.txt RXV_ECO_SETUP_MARGIN=$(RXV_ECO_SETUP_MARGIN) \
  RXV_ECO_SLEW_MARGIN=$(RXV_ECO_SLEW_MARGIN) RXV_ECN_SETUP_MARGIN=$(ECN_SETUP_MARGIN)
ECN_STAGES := flow/stages/eco_ecn.tcl flow/stages/eco_common.tcl flow/scripts/eco_patch.py

$(ECN_START):
	$(MAKE) --no-print-directory finish

# Patch, placement, clocks, scan, repair and route on the start's extracted wires.
$(ECN_RESULTS)/5_5_ecn_routed.odb: $(ECN_RESULTS)/1_2_yosys.v $(ECN_START) $(ECN_STAGES)
	mkdir -p $(ECN_LOGS) $(RXV_WORK)/reports/asap7/rxv/ecn
	cp $(RXV_ECO_RESULTS)/6_final.odb $(ECN_RESULTS)/5_5_ecn_in.odb
	cp $(RXV_ECO_RESULTS)/6_final.sdc $(ECN_RESULTS)/5_5_ecn_in.sdc
	$(ECN_ENV) RXV_ECN_SPEF=$(RXV_ECO_RESULTS)/6_final.spef \
	  $(ECN_ORFS) run RUN_SCRIPT=$(RXV_ROOT)/flow/stages/eco_ecn.tcl RUN_LOG_NAME_STEM=5_5_ecn > /dev/null \
	  || { grep -E '^ECN|ERROR' $(ECN_LOGS)/5_5_ecn.log | tail -20; exit 1; }
	@grep -hE '^ECN|^eco_patch' $(ECN_LOGS)/5_5_ecn.log

# A second hold round on the ECO's own extracted wires, where its route took margin away.
$(ECN_RESULTS)/5_route.odb: $(ECN_RESULTS)/5_5_ecn_routed.odb flow/stages/eco_ecn_hold.tcl flow/stages/eco_common.tcl
	RXV_ODB=$< RXV_SPEF=$(ECN_RESULTS)/5_6_ecn_in.spef \
	  $(RXV_OPENROAD) $(RXV_ROOT)/flow/scripts/extract_spef.tcl > $(ECN_LOGS)/5_6_ecn_extract.log 2>&1
	$(ECN_ENV) RXV_ECN_SPEF=$(ECN_RESULTS)/5_6_ecn_in.spef \
	  $(ECN_ORFS) run RUN_SCRIPT=$(RXV_ROOT)/flow/stages/eco_ecn_hold.tcl RUN_LOG_NAME_STEM=5_6_ecn_hold > /dev/null \
	  || { grep -E '^ECN|ERROR' $(ECN_LOGS)/5_6_ecn_hold.log | tail -20; exit 1; }
	@grep -hE '^ECN' $(ECN_LOGS)/5_6_ecn_hold.log

# FINISH
.PHONY: ecn-eco ecn-finish
ecn-eco: $(ECN_RESULTS)/5_route.odb

ecn-finish: ecn-eco
	$(ECN_ORFS) do-finish
	$(ECN_ORFS) do-gds

# CHECKS OF THE ECO DATABASE
# The project's own checks, on the ECO's final database and the patched RTL, in a folder of their own.
ECN_FINAL  := $(ECN_RESULTS)/6_final.odb
ECN_CHECKS := build/checks-ecn

.PHONY: ecn-checks ecn-handoff ecn-signoff-function ecn-signoff-full ecn
ecn-checks: ecn-src
	@failed=0; \
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(ECN_FINAL) CHECKS_BUILD=$(ECN_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_DB=$(ECN_FINAL) CHECKS_BUILD=$(ECN_CHECKS) || failed=1; \
	XCHECK_ROOT=$(ECN_SRC) $(MAKE) --no-print-directory check-x-after-reset CHECKS_BUILD=$(ECN_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory check-shift-hold SHIFT_DB=$(ECN_RESULTS)/5_route.odb CHECKS_BUILD=$(ECN_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory ecn-check-bdd || failed=1; \
	exit $$failed

# BDD PROOF OF THE CRC TERMS
# Sign-off's equivalence check leaves the 64 CRC term registers of the ICRC checker undecided: the
# patched synthesis builds their XOR trees differently from release 1.0's, and its SAT runs stop at a
# bound on conflicts. This check stands in for those registers (signoff/pending): it proves their
# next states in the final netlist equal to the patched synthesis by BDDs.
ECN_BDD_REGISTERS := u_icrc_check.s2_term*
.PHONY: ecn-check-bdd
ecn-check-bdd:
	@[ -s $(ECN_RESULTS)/6_final.v ] || { echo "FAIL check-register-bdd no final netlist $(ECN_RESULTS)/6_final.v"; exit 1; }
	python3 scripts/check_register_bdd.py $(ECN_RESULTS)/1_2_yosys.v $(ECN_RESULTS)/6_final.v \
	  --liberty $(ECN_LIBS) --registers '$(ECN_BDD_REGISTERS)' --work $(ECN_CHECKS)/register-bdd

# HAND-OFF VIEWS OF RELEASE 1.1
ecn-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=build/handoff-ecn HANDOFF_ODB=$(ECN_FINAL) \
	  HANDOFF_CHAINS=$(ECN_RESULTS)/scan_chains.txt

# SIGN-OFF OF RELEASE 1.1
ecn-signoff-function: ecn-src
	signoff run signoff/rxv_ecn.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/rxv_ecn.function

ECN_SIGNOFF := build/signoff/rxv_ecn

ecn-signoff-full: ecn-src
	signoff run signoff/rxv_ecn.toml -j $(SIGNOFF_CORES) --out $(ECN_SIGNOFF)

# EQUIVALENCE POINTS BEYOND THE CRC TERMS
# The pending row of the CRC terms keeps equiv's whole registers item open, so sign-off would also pass
# over any other register that is undecided or differs. This reads every point that the run left
# unproved and lets through only undecided registers that ecn-check-bdd proves.
.PHONY: ecn-check-equiv-open
ecn-check-equiv-open:
	@python3 scripts/check_equiv_open.py $(ECN_SIGNOFF) --name rxv_ecn --registers '$(ECN_BDD_REGISTERS)'

# The ECO to GDS, then its sign-off, the project's checks and its hand-off views.
ECN_SIGNOFF_STEPS := ecn-checks ecn-signoff-full ecn-check-equiv-open ecn-handoff

ecn: ecn-finish
	@passed=0; failed=0; \
	for step in $(ECN_SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ecn: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# CELLS THAT THE ECO REMOVES
# The dead logic of the replaced cones, listed under [frozen] except. The file is generated here from
# the ECO's own list and committed, so that sign-off fails when a later ECO removes other cells.
ECN_REMOVED := $(RXV_WORK)/reports/asap7/rxv/ecn/5_5_ecn_removed.txt

.PHONY: ecn-except
ecn-except:
	@[ -s $(ECN_REMOVED) ] || { echo "FAIL ecn-except no list of removed cells $(ECN_REMOVED)"; exit 1; }
	@{ echo "# Generated by make ecn-except from the ECO's list of removed cells. Do not edit."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  sed "s/.*/  '&',/" $(ECN_REMOVED); \
	  echo "]"; \
	  echo "reason = \"the old logic of the endpoints that the ECN change reaches (counter clear decode, counter read select, S5 record bits, the tie on desc_data[89]) drives nothing once the new cones are connected, and is removed\""; \
	} > signoff/rxv_ecn.except.toml
	@echo "ecn-except: $$(grep -c "^  '" signoff/rxv_ecn.except.toml) cells listed"

# LAYOUT PICTURE WITH THE ECO CELLS
# Cells of the final database that the start (5_5_ecn_before.def) lacks, fill, decap and taps aside.
ECN_IMAGE ?= runs/ecn_10_eco_cells.png

.PHONY: ecn-image
ecn-image:
	python3 -c 'import re, sys; \
	  section = lambda text: text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]; \
	  names = lambda path: {m.group(1) for m in re.finditer(r"^\s*- (\S+) (\S+)", section(open(path).read()), re.M) \
	                        if not re.match(r"(FILLER|DECAP|TAPCELL)", m.group(2))}; \
	  added = sorted(names(sys.argv[2]) - names(sys.argv[1])); \
	  added or sys.exit("FAIL ecn-image: no cell of the final database is new"); \
	  open(sys.argv[3], "w").write("\n".join(added) + "\n"); print("ecn-image:", len(added), "ECO cells")' \
	  $(ECN_RESULTS)/5_5_ecn_before.def $(ECN_RESULTS)/6_final.def build/ecn/eco_cells.txt
	RXV_IMAGE_MARKED=$(abspath build/ecn/eco_cells.txt) $(MAKE) --no-print-directory layout-image \
	  RXV_IMAGE_ODB=$(ECN_FINAL) RXV_IMAGE=$(ECN_IMAGE)
