export DESIGN_NAME = humpback_tr
export DESIGN_NICKNAME = humpback_tr
export PLATFORM = ihp-sg13g2

LAYOUT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_FLOW)/..)

export SYNTH_NETLIST_FILES ?= $(LAYOUT_ROOT)/build/synth/humpback_tr.v
export SDC_FILE ?= $(LAYOUT_ROOT)/constraints/humpback_tr.flow.sdc

# srams, with their views at both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
# the outline, sram places, region and pin segments come from flow/outline.py
ifeq ($(LAYOUT_OUTLINE),)
  $(error LAYOUT_OUTLINE is not set; run the layout through flow/layout.mk)
endif
export LAYOUT_OUTLINE
ifeq ($(LAYOUT_START_DEF),)
include $(LAYOUT_OUTLINE).mk
endif

export MAKE_TRACKS = $(LAYOUT_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_FLOW)/fastroute.tcl
# Metal1 (8.6 ohm/um) serves the cells' pins only. As a routing layer both routers ran
# wires of up to 1.1 mm along it through the srams' halos and sparse rows, which missed
# the slew limit by a third at sign-off.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(LAYOUT_FLOW)/channels.tcl
export TAPCELL_TCL = $(LAYOUT_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(LAYOUT_FLOW)/region.tcl
export PDN_TCL = $(LAYOUT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_FLOW)/stage_files.tcl

# A revision laid out in an earlier one's floorplan reads die, rows, tracks, pins, grid and
# sram places from that layout's stripped DEF (flow/eco_start.tcl). Its flip-flops become
# scan flip-flops before the DEF brings the grid in.
ifneq ($(LAYOUT_START_DEF),)
export FLOORPLAN_DEF = $(LAYOUT_START_DEF)
export PRE_FLOORPLAN_TCL = $(LAYOUT_FLOW)/eco_floorplan.tcl
export POST_FLOORPLAN_TCL =
export MAKE_TRACKS = $(LAYOUT_FLOW)/eco_tracks.tcl
export TAPCELL_TCL = $(LAYOUT_FLOW)/eco_rows.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOW)/eco_macros.tcl
export PDN_TCL = $(LAYOUT_FLOW)/eco_pdn.tcl
endif

# placement
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_FLOW)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_FLOW)/region_release.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LAYOUT_FLOW)/cts_srams.tcl
# the low-power revision's clock gates take their flip-flops by place first
ifneq ($(LAYOUT_GATE_GROUPS),)
export PRE_CTS_TCL = $(LAYOUT_FLOW)/cts_gates.tcl
endif
export POST_CTS_TCL = $(LAYOUT_FLOW)/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_FLOW)/route_repair.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
