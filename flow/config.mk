export DESIGN_NAME     = lunenburg_fdm
export DESIGN_NICKNAME = fdm
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export SDC_FILE         = $(PROJECT_ROOT)/constraints/fdm.sdc
export FDM_SDC          = $(SDC_FILE)
export SIGNOFF_MODE     = func
export SCAN_ENABLE_FREE = 1

# LIBRARIES
# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeregfile_64x64 fakeram_256x128 fakeram7_256x256
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# LAYERS
# Signals stay on M2 to M7, set from the floorplan on for the placer's
# congestion estimate too. M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Every flop must have a scan twin: DFFHQx4, DFFLQx4 and the set/reset flop
# have none. The platform assigns this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# SYNTHESIS
# Flat, because the constraints name leaf pins of the flat netlist. No early
# ABC pass and no adder map, so that ABC maps the whole netlist for delay.
export ABC_CLOCK_PERIOD_IN_PS = 980
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# FLOORPLAN
export FDM_UTILIZATION   = 46
export FDM_ASPECT        = 1.6
export FDM_MACRO_HALO    = 2
export FDM_BANK_CHANNEL  = 25
export FDM_EDGE_STRIP    = 16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Chain k takes scan_in[k] and scan_out[k]; chains are counted out per clock.
export SCAN_CHAINS            = core_clk:13 rx_clk:2 axi_clk:1
export SCAN_SYNC_FIRST_STAGES = *_sync.stage_1*

export PLACE_DENSITY                 = 0.60

# One free site each side of every cell leaves the router room for pin access
# on M2, which the first detailed route of the unpadded placement overran.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/spare_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pin_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/pin_access.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/supply_connect.tcl

# Repair aims at 80% of each slew limit: the extracted wires of run route2 took
# the scan_en tree 3% past its limit at 12 clock-gate pins.
export SLEW_MARGIN = 20

# Spare groups for metal-only changes (doc/plan.rst, "Spare cells"). LVT,
# as most of the logic; AO22 with an inverter serves as the 2:1 mux, which
# the library lacks.
export FDM_SPARE_GROUP = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                         AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
                         AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
export FDM_SPARE_TIE           = TIELOx1_ASAP7_75t_L
export FDM_SPARE_TILE          = 30
export FDM_SPARE_MIN_CELLS     = 20
export FDM_SPARE_REACH         = 24
export FDM_SPARE_CONTROL_SHARE = 60
export FDM_SPARE_CONTROL       = u_register_file.* u_back_end.u_descriptor_queue.* u_back_end.u_slot_allocator.* \
                                 u_back_end.u_header_parse.* u_back_end.u_route_table.* u_back_end.u_read_port.* \
                                 u_front_end_core.u_framer.* u_axi_* u_core_link_control.* u_rx_link_control.*
export FDM_SPARE_CHANNEL       = u_front_end_core.u_crossbar_* u_front_end_core.u_window_* u_front_end_core.u_destripe_*

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl

# The tree of run cts5 (release 1.1). The gates are a size and a threshold
# faster, in clusters of eight within 100 um; leaf clusters of up to 32
# registers within 50 um; each clock port drives a BUFx16f at its pin; and
# each gate drives its branch itself (cts_finish.tcl). Since run skew1 the
# tree builder adds no load cells: their 266 inverters cost about 5% of the
# clock power at the clock-tree stage, and the 2.6 ps of skew that they
# saved there is left to the repair stage's balance on the routed wires.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                  -sink_clustering_size 32 -sink_clustering_max_diameter 50 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 100 -dont_use_dummy_load
export FDM_GATE_MASTER       = ICGx4_ASAP7_75t_L
export FDM_CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_L
export FDM_GATE_DIRECT       = 1
export FDM_GATE_DIRECT_LOADS = 4

export FDM_LEAF_SLEW_LIMIT   = 45
export FDM_SKEW_TOLERANCE    = 9
export FDM_SKEW_BUFFER       = BUFx2_ASAP7_75t_L
export FDM_SRAM_CLOCK_LEAD   = 70
export FDM_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export FDM_HOLD_CELLS        = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# REPAIR
# The repair stage balances the clock gates' groups again on the extracted
# wires before it repairs hold and setup (clock_balance.tcl, run skew1): to
# within 5 ps of the ungated registers, with BUFx2 of the three thresholds.
export FDM_ROUTED_SKEW_WINDOW = 5
export FDM_ROUTED_SKEW_CELLS  = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
