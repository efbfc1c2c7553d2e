# Lampanga-IMD flow settings

export DESIGN_NAME = lampanga_imd
export PLATFORM = asap7
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# Libraries
# Cells of every flavour at the slow and fast corners. The SRAM views are typical only and serve both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Floorplan
# floorplan.tcl turns these into DIE_AREA and CORE_AREA from the netlist's cell and macro area.
export OUTLINE_UTILIZATION = 0.56
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 2.16
# Outline fixed at RTL freeze, from the frozen netlist of 109,396 cells (17,058.2 um2) and 30 SRAMs (11,767.0 um2):
# 684 rows of 5,170 sites give 55.91% starting utilisation at 1.5:1.
export DIE_AREA = 0 0 283.500 189.000
export CORE_AREA = 2.160 2.160 281.340 186.840
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl

# Macros and taps
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/power.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/power_after.tcl

# Scan flops after the floorplan, chains stitched by place after the first global placement
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routing layers
# M1 carries the cell pins and the rails, so signal routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# The placer raises the density to a uniform 0.75 or so, since the macros and their channels leave less room than
# the outline's utilisation suggests. A higher density left more paths failing on wire.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# One site of padding a side. With PDPC in both lanes, a netlist of 136,355 cells padded by two sites asked the global
# placer for 100.5% of the free core (GPL-0301); one site gave the netlist of 134,221 cells 87.5%.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# The placer swells cells where its trial routes are crowded until the crowded gcells reach this share of their
# capacity. At the default of 1.0 it stopped with the top 1% at 0.98 (run final-5), and the clock tree and the
# repairs then pushed the reference builder and the window cuts past capacity. Asked for 0.85, it reaches about
# 0.9, which keeps room for them (runs/overflow.rst).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# Placement repair
# Repair setup once more on the global placement, then hold the SLVT share a point below the 25% limit, which
# leaves room for the repairs of the clock tree and routing.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
export SLVT_SHARE_TARGET = 0.24

# Clock tree
# The tree builder keeps skew under 40 ps, which leaves 20 ps of the 60 ps limit to routing, and aims the clock pins
# at 50 ps of slew at the slow corner so that the typical corner stays under the 60 ps limit. Timing is repaired
# only after the constraints are read again with the tree in place.
# The builder must estimate wires by the extraction rules, which the router's own clock-tree options read (see
# tools/README.rst). By set_wire_rc alone it priced the long wires from the SRAM clock gates to the SRAM clock pins
# up to 34 ps slow, and those pins then set the skew after routing (runs/overflow.rst).
export CTS_ARGS = -max_skew 40 -max_sink_slew 50 -root_buf BUFx24_ASAP7_75t_SL \
	-buf_list "BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global routing
# Write the capacity and usage of every gcell, for the congestion picture (scripts/congestion_picture.py)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/congestion_map.tcl

# Detailed routing
# An ECO after detailed routing swaps to SLVT the logic cells of every path within 5 ps of missing setup by the
# extracted wires. Run final-7 missed by 0.6 ps in the flow's report and by 0.3 ps at sign-off (run full-5).
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl

# GDS
# The SRAMs are abstracts without layout, the kit's as well as the two-clock view, so their cells stay empty in
# the merged GDS.
export GDS_ALLOW_EMPTY = (fakeram|sram2clk).*
