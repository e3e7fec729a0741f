# Kabosu-RXV block build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci signoff help
all: help

help:
	@echo "make bench        testbench runs on the RTL (Verilator)"
	@echo "make bench-macros the same runs with macro access probes, and the case they must catch"
	@echo "make model        Murphi models (rumur), outside CI"
	@echo "make synth place  flow through global placement"
	@echo "make ci           what CI runs"
	@echo "make signoff      every level to GDS, then signoff and the project's checks"
	@echo "make ecn          release 1.1, the ECN change as an ECO on release 1.0"
	@echo "make compact COMPACT_RUN=NAME"
	@echo "                  release 1.2, the compact derivative, from synthesis to its sign-off"
	@echo "make release-guard  the files that releases 1.0 and 1.1 build from, against 3a225de"

include model/model.mk
include tb/bench.mk
include flow/rxv.mk
include scripts/checks.mk
include scripts/clock_tree.mk
include scripts/area_power.mk
include signoff/signoff.mk
include flow/handoff.mk
include flow/ecn.mk
include flow/compact.mk
include scripts/release_guard.mk
include scripts/spares.mk
