# DESIGN
RXV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = rxv_top
export DESIGN_NICKNAME = rxv
export PLATFORM        = asap7

ifneq ($(RXV_VERILOG_FILES),)
  export VERILOG_FILES = $(RXV_VERILOG_FILES)
else ifneq ($(wildcard $(RXV_ROOT)/design.json),)
  export VERILOG_FILES = $(addprefix $(RXV_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RXV_ROOT)/design.json))
else
  export VERILOG_FILES = $(RXV_ROOT)/rtl/rxv_pkg.sv $(filter-out %/rxv_pkg.sv,$(sort $(wildcard $(RXV_ROOT)/rtl/*.sv)))
endif

export SDC_FILE = $(RXV_ROOT)/constraints/rxv_func.sdc
export RXV_SDC  = $(SDC_FILE)

# ABC reads its target from here, since the SDC names its periods by variable
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
# The list comes from the kit by query (flow/tech/macros.tcl), without the withdrawn 256x128.
export RXV_MACROS = fakeram_256x64 fakeregfile_128x64
RXV_MACRO_LIST = $(WORK_HOME)/tech/macros.mk
ifeq ($(wildcard $(RXV_MACRO_LIST)),)
  $(error $(RXV_MACRO_LIST) is missing: run the flow through flow/rxv.mk, which builds it from the kit)
endif
include $(RXV_MACRO_LIST)

export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export ADDITIONAL_GDS   = $(MACRO_GDS)
export WITHDRAWN_MACROS
export WITHDRAWN_LIBS

# The kit ships no layout for either macro.
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT first: it gives the flops and the clock tree.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(RXV_ROOT)/flow/tech/withdrawn_guard.tcl

# FLOORPLAN
export RXV_UTILIZATION  = 52
export RXV_ASPECT_RATIO = 1.25
export RXV_CORE_MARGIN  = 2.16
export PRE_FLOORPLAN_TCL  = $(RXV_ROOT)/flow/hooks/floorplan.tcl
export FOOTPRINT_TCL      = $(RXV_ROOT)/flow/hooks/pins.tcl
export RXV_PIN_TABLE      = $(RXV_ROOT)/flow/pins/rxv_pins.txt
export POST_FLOORPLAN_TCL = $(RXV_ROOT)/flow/hooks/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RXV_ROOT)/flow/hooks/macros.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export TAPCELL_TCL        = $(RXV_ROOT)/flow/hooks/tapcell.tcl
export PDN_TCL            = $(RXV_ROOT)/flow/hooks/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(RXV_ROOT)/flow/hooks/scan_stitch.tcl
export RXV_SCAN_MAX_FLOPS    = 400

# CLOCK TREE
# Port budgets follow the built tree, so timing repair waits for our POST_CTS_TCL.
export PRE_CTS_TCL            = $(RXV_ROOT)/flow/hooks/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RXV_ROOT)/flow/hooks/post_cts.tcl
# A scan hop QN to SI has 10 to 20 ps of hold slack at FF with no skew, so a 20 ps margin buffered
# every hop. 10 ps covers the 4 to 6 ps that hold loses in flat timing at the chip and the change from
# placement estimates to extracted wires.
export HOLD_SLACK_MARGIN      = 10
# Setup repair after the tree and at global route works to 20 ps. With no margin, route_3 missed
# setup by 4.3 ps on three desc_data outputs once extracted (final_2, signoff_2).
export SETUP_SLACK_MARGIN     = 20
# Slew and capacitance repair works to 15% inside the limits. With no margin, six pins of route_3
# stood at up to 359 ps against 320 once extracted (signoff_2).
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(RXV_ROOT)/flow/hooks/pre_grt.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(RXV_ROOT)/flow/hooks/final_rc.tcl

export RXV_HOOKS = $(RXV_ROOT)/flow/hooks
