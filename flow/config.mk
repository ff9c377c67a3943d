# Hyacinth-CF settings for OpenROAD-flow-scripts, platform ihp-sg13g2

export DESIGN_NAME = hyacinth_cf
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_ROOT)/flow
PYTHON_EXE ?= python3

# Sources
# The RTL file list is design.json's, so the flow and sign-off read the same files.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) is missing, so the flow has no RTL file list)
endif
DESIGN_LIST = import json, os, sys; \
  print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))[sys.argv[2]] or []))
export VERILOG_FILES := $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c '$(DESIGN_LIST)' $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c '$(DESIGN_LIST)' $(DESIGN_JSON) inc)
export SDC_FILE = $(PROJECT_ROOT)/constraints/hyacinth_cf.sdc
export HYACINTH_CF_MODE = flow

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where setup is signed off. Every
# OpenROAD stage loads both corners, so repair sees slow setup and fast hold.
export CORNERS = slow fast

# Cell Liberty from the PDK (revision 0.1.4), as the project's timing checks
# read it. The platform's copy (0.1.3) has older tables. A clock-tree trial on
# the placement of run 011 read -0.037 ns of setup slack in the flow and
# -0.341 ns at the slow corner alone with the PDK's Liberty.
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_registers.tcl

# Floorplan
# The outline, scan flip-flops and tracks are set by the hooks. ABC's buffers
# are removed before the outline is sized.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Wire parasitics
# Every estimate from placement on uses wire resistance and capacitance fitted
# to the sign-off extraction of run 015's routed design (flow/set_rc.tcl). The
# platform's values read 12% less capacitance, and half of it on Metal5, so
# the flow saw -0.75 ns where sign-off read -1.40 ns.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Placement
# Global placement is driven by wirelength and routability. Timing-driven
# placement stopped after 16 minutes in its resizer (RSZ-2008, no wire step
# for a buffer on the reset tree's root gate) in a trial on run 015's
# netlist. The scan chains are stitched by location between its two runs,
# and timing repair waits for the clock tree, where the port budgets take
# their final form.
# At 0.62 the unfenced units spread thinly over the east of the core, and
# their control nets crossed it through long buffer chains.
export PLACE_DENSITY = 0.70
# Repair to 70% of the slew limit and 80% of the capacitance limit, since the
# extracted wires of run 011 read up to 18% slower than global routing did.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Clock tree
# Leaf clusters stay within the fanout limit of 8. Buffers every 500 um on the
# tree's upper levels took the core tree from 2.7 to 2.1 ns at the slow
# corner. Left to itself the builder drove every leaf cluster with
# sg13g2_buf_16, and release 1.1's 1,260 leaf buffers took 34.3 mW of its
# 112.5 mW on the workload. A cluster of 8 flops needs no more than
# sg13g2_buf_4, which took 45% off the tree's power on run 019's placement
# for 0.13 ns more insertion at the slowest flop; sg13g2_buf_2 took that flop
# to 2.93 ns. The hook splits the few nets that the builder leaves over the
# fanout limit, balances the gated branches, the SRAMs and the AXI tree, sets
# the clock nets' spacing rule, and then repairs timing against the
# constraints read again with the tree built.
# The gates are copied by location first (flow/clock_gates.tcl). The tree's
# upper levels, which carry every clock edge to the gates over long wires,
# keep sg13g2_buf_16.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 500 \
  -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HYACINTH_CF_SDC = $(SDC_FILE)

# Timing one corner at a time, as sign-off does, read about 30 ps less hold
# slack than the flow's two-corner session, and runs 011 and 012 lost another
# 24 ps to the platform's older Liberty, so hold is repaired to 80 ps. The
# margin stays at 80 ps with the PDK's Liberty until a routed run shows less
# is enough.
export HOLD_SLACK_MARGIN = 0.08

# Setup is repaired to 0.1 ns, after the tree and again at global route, to
# leave room for the difference between the estimates and the extraction.
export SETUP_SLACK_MARGIN = 0.1

# Routing
# Diodes at the SRAM pins go in ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_end.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global routing repairs slew, capacitance and timing on the routed wires'
# estimates, so that detailed routing starts with timing nearly met and the
# ECO only mops up.
export SKIP_INCREMENTAL_REPAIR = 0

# Final report
# Functional timing on the final extraction at the sign-off corners' scaling.
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# Fill: filler cells only. The platform's list also holds decap cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
