export DESIGN_NAME     = sorter_chip
export DESIGN_NICKNAME = sorter
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow/scripts
SRAM_NAMES   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/func.sdc
export PAD_TABLE     ?= $(PROJECT_DIR)/flow/pads.tsv

# LIBRARIES
# The SRAM Liberty views are read from run-time copies with max_capacitance
# in the library's unit (flow/scripts/sram_views.py).
SRAM_VIEWS := $(PROJECT_DIR)/build/sorter/views
$(shell $(or $(PYTHON_EXE),python3) $(FLOW_DIR)/sram_views.py $(FLOW_HOME)/platforms/$(PLATFORM)/lib $(SRAM_VIEWS) $(SRAM_NAMES))
export ADDITIONAL_LEFS      += $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_NAMES),$(SRAM_VIEWS)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_NAMES),$(SRAM_VIEWS)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_NAMES),$(SRAM_VIEWS)/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# SYNTHESIS
# QUEUE_DEPTH empty keeps the default of rtl/sorter_core.sv
export QUEUE_DEPTH          ?=
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_params.tcl
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export SYNTH_HIERARCHICAL    = 1
export SYNTH_REPEATABLE_BUILD = 1
export DONT_USE_CELLS       += sg13g2_IOPad*
export DONT_BUFFER_PORTS     = 1

# The SDC leaves scan_en free when this is set, so repair sees the shift paths
export SCAN_EN_FREE          = 1

# FLOORPLAN
export CORE_TARGET_UTILIZATION ?= 52
export IO_CORE_GAP             ?= 40
export PRE_FLOORPLAN_TCL        = $(FLOW_DIR)/floorplan_size.tcl
# Outline fixed at RTL freeze (commit 6d5eb4e, sized by floorplan_size.tcl
# from that netlist), so later RTL changes keep it
export DIE_AREA                 = 0 0 2565.000 2565.000
export CORE_AREA                = 360.000 359.100 2204.160 2203.740
export FOOTPRINT_TCL            = $(FLOW_DIR)/pad_ring.tcl
# Flops take their scan twins before the grid exists, as scan_replace
# crashes on this kit once the grid is built.
export POST_FLOORPLAN_TCL       = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS              = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL            = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER        = Metal2
export MAX_ROUTING_LAYER        = TopMetal2

# MACROS
# Gaps in um: camera front end west of the line buffers, channel between the
# two line buffer columns, back to back line buffers, widest soft-blocked gap
export MACRO_PLACE_HALO    = 40 40
export MACRO_WEST_GAP     ?= 160
export MACRO_COLUMN_GAP   ?= 60
export MACRO_BACK_GAP     ?= 7.56
export MACRO_CHANNEL_MAX  ?= 150
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The density is the uniform density over the rows left free by halos and
# blockages, plus a fifth of the remaining room for repair buffers.
export PLACE_DENSITY_LB_ADDON ?= 0.20
# Timing-driven global placement buffers nets while it places, and the scan
# stitching after it then finds a buffer between a scan output mux and its
# valve_data port (FLW-0827 in runs/closure_layout.rst), so it stays off
export GPL_TIMING_DRIVEN       = 0
export GPL_ROUTABILITY_DRIVEN  = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT         = 100
export SETUP_SLACK_MARGIN      = 0.05
# A hold margin of 0.03 ns left +0.007 ns at sign-off's slow corner
export HOLD_SLACK_MARGIN       = 0.08
# Wire estimates from placement on carry sign-off's capacitance scaling per
# corner (flow/scripts/layer_rc.tcl), and slew and capacitance are repaired
# to 80% of their limits, so that the routed nets, which can come out longer
# than their estimate, stay under them (one net read 348 fF of 300 after
# routing in the run of runs/linker_layout.rst).
export LAYER_PARASITICS_FILE   = $(FLOW_DIR)/layer_rc.tcl
export CAP_MARGIN              = 20
export SLEW_MARGIN             = 20
export SKIP_REPORT_METRICS    ?= 0
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair.tcl

# Chains are stitched by location once the cells have one. The global
# placement without pads is skipped here, as the pads are placed, so its hook
# would see no locations.
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The SRAM clock pins leave
# the net for the tree and are tapped after it from an earlier level, to
# arrive MACRO_CLOCK_ADVANCE (ns) before the registers around them.
# The tree is sized for the clock-pin slew of 150 ps at typical that
# sign-off allows, with room for the routed wire (flow/scripts/clock_cells.py
# gives the cells' tables, doc/spec.rst the derivation). A leaf is an
# sg13g2_buf_4 for up to 8 registers within 50 um (about 40 fF: 0.06 ns at
# typical, 0.09 ns at slow). Trunk buffers are sg13g2_buf_8, 400 um apart at
# most (about 100 fF: 0.07 ns at typical, 0.10 ns at slow), and the root of
# each tree an sg13g2_buf_16. A buf_4 trunk drew 2 mW less but put the mean
# insertion of clk over its limit (runs/power_release.rst). The stock buf_16
# at every level and 100 um spent 38 mW, and the dummy loads, which only
# balance, 2.6 mW.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 400 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
                  -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_ADVANCE   ?= 0.7
# The tap is chosen at both corners, as the long wires of a tree scale less
# than its cells: the fast target is the middle of the fast window
export MACRO_CLOCK_ADVANCE_FAST ?= 0.32
# Where no tree net brings a macro's pins within 0.05 ns of that, the tap step
# measures each of these cells in front of the tap buffer and keeps the best
# (a tree stage is about 0.2 ns at slow; the closure run's view B object
# table was left 0.17 ns early without one).
export MACRO_CLOCK_DELAY_CELLS ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export FLOW_SDC_FILE          = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/macro_clock_detach.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# ROUTING
# Global routing sees less of Metal4 and TopMetal1 over the SRAMs
# (flow/scripts/grt_regions.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_regions.tcl

# Decap cells are placed after the global route and before the detailed
# route, so that the router sees them (flow/scripts/decap_insert.tcl). The
# target is about four times the capacitance that the workload switches in a
# cycle at 45 mW (45 mW / (1.2 V)^2 / 117.5 MHz = 270 pF), and takes about a
# third of the room that placement leaves. The capacitance of each cell is
# that of flow/scripts/decap_cap.py at typical, in fF.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap_insert.tcl
export DECAP_TARGET_PF     ?= 1000
export DECAP_CELLS          = sg13g2_decap_8 35.47 sg13g2_decap_4 17.92
# The rest of the room takes plain fill after the route
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export OR_SEED    = 42

# TIMING ECO
# Repair on the routed database with sign-off's parasitics (flow/scripts/eco_timing.tcl)
# A macro whose routed clock advance left the middle of its windows gets
# these cells as its tap and in front of it (flow/scripts/eco_macro_clock.tcl)
export MACRO_CLOCK_ECO_CELLS ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_SETUP_MARGIN ?= 0.1
export ECO_HOLD_MARGIN  ?= 0.08
# Hold at a macro's pins after the route under which its tap is resized
export ECO_TAP_HOLD_MARGIN ?= 0.02
# Before its route the ECO repairs slew and capacitance to this fraction of
# their limits; after the route it checks them at the limits themselves
export ECO_LIMIT_FRACTION ?= 0.85
# 80% of the 64 fF that an SRAM output may drive at the slow corner
export ECO_MACRO_LOAD_FF ?= 51

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_supply.tcl
