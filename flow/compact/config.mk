# Release 1.2, the compact derivative rxv_compact: release 1.1's function (release 1.0's RTL with
# eco/ecn_rtl.patch) laid out again from synthesis on a smaller outline. The flow settings of release 1.0
# (flow/config.mk) stand unless this file sets them again, so that the builds of releases 1.0 and 1.1 read
# none of the derivative's settings.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export RXV_COMPACT = $(RXV_ROOT)/flow/compact

# CONSTRAINTS
# The functional constraints with hold from scan_en and scan_mode timed as in shift, so that the
# flow's hold repair covers the scan flops' SE pins that the shift constraints with scan_en free time
# (constraints/rxv_compact_flow.sdc). RXV_SDC follows SDC_FILE (flow/config.mk).
export SDC_FILE = $(RXV_ROOT)/constraints/rxv_compact_flow.sdc

# FLOORPLAN
# Core 114.912 x 143.640 um (H/W 1.25) inside the margin of release 1.0: die 119.232 x 147.960 um,
# 17,641.6 um2, under the derivative's limit of 17,700 um2. The core is the largest that keeps H/W 1.25
# on the site and row grid under that limit. Cells and macros at the floorplan take about 62% of it.
export RXV_CORE_WIDTH    = 114.912
export RXV_CORE_HEIGHT   = 143.640
export RXV_UTILIZATION   = 62
export PRE_FLOORPLAN_TCL = $(RXV_COMPACT)/floorplan.tcl
export FOOTPRINT_TCL     = $(RXV_COMPACT)/pins.tcl
export RXV_PIN_TABLE     = $(RXV_COMPACT)/pins.txt
export MACRO_PLACEMENT_TCL = $(RXV_COMPACT)/macros.tcl
export TAPCELL_TCL        = $(RXV_COMPACT)/tapcell.tcl
# the static pairs face by half, as the capture register selects (plan.tcl)
export RXV_STATIC_PAIRING = half

# PLACEMENT
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(RXV_COMPACT)/post_gp.tcl

# CLOCK TREE
# Planned arrivals (clock_plan.tcl, post_cts.tcl): the macros one buffer up the tree from their
# nearest leaf. Stage 2 of the pass-through takes no buffer of its own, since the stages sit together
# and pt_in has its long wire to hold against; compact_1, with stage 1 by the hot row, took one.
export POST_CTS_TCL          = $(RXV_COMPACT)/post_cts.tcl
export RXV_MACRO_LEVELS      = 1
export RXV_PT_STAGE2_BUFFERS = 0

# POST-ROUTE ECO
# Every endpoint to 12 ps of hold on the flow's extraction, so that none is under the 10 ps margin on
# sign-off's. Without it the ECO repairs only misses: compact_1's route left +5.7 ps at FF and no miss.
export RXV_ECO_HOLD_MARGIN = 12
