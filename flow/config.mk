export DESIGN_NAME = aisne_dmc
export DESIGN_NICKNAME = aisne_dmc
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_HOME := $(abspath $(FLOW_DIR)/..)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# constraints: the functional mode, with test_mode and scan_en left free
export SDC_FILE ?= $(DESIGN_HOME)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries, macros last
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# floorplan: core 2,570 x 1,606 um, 10 um to the die edge
export CORE_AREA = 10 10 2580 1616
export DIE_AREA = 0 0 2590 1626
export OUTLINE_ASPECT = 1.6
export OUTLINE_ASPECT_TOLERANCE = 0.1
export UTILIZATION_TOLERANCE = 2.5
# the process monitor's square at the southeast corner, in um
export KEEPOUT_SIDE = 259
# macro rows north to south, as orientation, gap below in um, spacing and the macros west to east.
# a packed row takes the column gap of the widest row, a spread row spans the field
export WEST_BAND = 300
export NORTH_BAND = 120
export MACRO_ROWS = \
  R0 160 packed u_wbuf_cpu.u_sram_lo,u_wbuf_cpu.u_sram_hi,u_wbuf_cpu.u_sram_mask \
  MX 8 packed u_rbuf_cpu.u_sram_lo,u_rbuf_cpu.u_sram_hi \
  R0 220 packed u_wbuf_adas.u_sram_lo,u_wbuf_adas.u_sram_hi,u_wbuf_adas.u_sram_mask \
  MX 8 packed u_rbuf_adas.u_sram_lo,u_rbuf_adas.u_sram_hi \
  R0 160 packed u_wbuf_cam.u_sram_lo,u_wbuf_cam.u_sram_hi,u_wbuf_cam.u_sram_mask \
  MX 8 packed u_rbuf_disp.u_sram_lo,u_rbuf_disp.u_sram_hi
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
# halos are the floorplan's own blockages
export MACRO_PLACE_HALO = 0 0

# spare cells: clusters fixed in every standard-cell region before global placement, in the step
# that places no cell once every pin is placed. the distances are the specification's, in um: from
# any register to its nearest cluster, and from the pins of an ECO's new gate to the spare it takes
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_REGISTER_DISTANCE = 350
export SPARE_ECO_DISTANCE = 450

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the floorplan buffers the ports itself, to place the buffers in their port's region
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# scan chains by location, once the cells are placed
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# clock tree: leaves drive 8 pins at most, the library's fanout limit, and skew is bounded across all
# four group trees. no buffer distance: the builder's floor of 40 rows (151 um) gave 26 to 45 levels
# and 3.6 ns of latency, against 13 to 17 levels and 2.2 ns without it
# the tree builder's own options come from TREE_OPTIONS. its skew bound of 0.15 ns, with the hold margin
# below, left 18,900 um2 of hold cells on the integrated layout where 0.25 ns left 22,500, and 0.10 ns
# added more tree and repair cells than it saved (run area-01)
export CTS_ARGS = -sink_clustering_size 8 $(TREE_OPTIONS)
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# hold margin: the ECO's 10 ps and 10 ps of estimate error. the ECO pads every end that extraction reads
# under 10 ps with a delay cell sized to the shortfall, 12 ends on the integrated layout (run area-01)
export HOLD_SLACK_MARGIN = 0.02
# setup margin of the repairs: the release's floor in func at slow. hold padding then never takes an
# input's shared port buffer below it: with no margin the global route's hold repair made the buffer
# of adas_rdata_ready a 0.66 ns delay cell, which left 0.322 ns on its path to g_read.avail (run spares-01)
export SETUP_SLACK_MARGIN = 0.5

# routing: signals on Metal2 to Metal5, the grid alone above
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# decaps before detailed routing, which routes clean beside them; placed at the finishing stage they
# broke M1.b, so the finishing stage fills with fill cells alone
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decaps.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
