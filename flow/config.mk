flow_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project_dir := $(patsubst %/,%,$(dir $(flow_dir)))
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_macros = \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist

# design
export DESIGN_NAME = som_chip
export DESIGN_NICKNAME = som_chip
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(project_dir)/rtl/*.sv))
export SDC_FILE ?= $(project_dir)/constraints/func.sdc

# macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(sram_macros),$(sram_dir)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(sram_macros),$(sram_dir)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(sram_macros),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(sram_macros),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(sram_macros),$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis
# pad cells are kept out of logic mapping, or input pads turn up as buffers
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
# the die follows the netlist. A first floorplan pass measures the cells and macros as they stand after the
# flop swap and the tie cells, and core_size.tcl writes a square core that they fill to 53%, 355 um inside the
# die for the seal ring and bond pads (140 um), the pads (180 um) and the core ring (35 um).
export CORE_UTILIZATION_TARGET = 53
export CORE_MARGIN_PADS = 355
export DIE_GOAL_FILE = $(project_dir)/signoff/som_chip.limits.toml
-include $(FLOOR_SIZE_FILE)
export FOOTPRINT_TCL = $(flow_dir)/pad_ring.tcl
export MAKE_TRACKS = $(flow_dir)/tracks.tcl
export FASTROUTE_TCL = $(flow_dir)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# spare cells
# 100 clusters of nine cells and three tie cells, about 1.2% of the standard-cell area. The floorplan creates
# them, so that the core is sized with them, and they are placed and fixed after the first global placement,
# one in each bin of an 8 by 8 grid that holds logic and the rest by logic area.
export SPARE_CLUSTERS = 100
export SPARE_BINS = 8
export SPARE_CELLS_TCL = $(flow_dir)/spare_cells.tcl
export SPARE_PLACE_TCL = $(flow_dir)/spare_place.tcl

# macro placement
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl
export POST_TAPCELL_TCL = $(flow_dir)/clock_trunk.tcl

# power grid
export PDN_TCL = $(flow_dir)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# the kit's fanout limit of 8 binds the clock leaves too. The tree builder spends skew on timing unless it is
# bounded, and the plan allows 0.6 ns over every sink. A leaf gathers sinks up to 100 um apart, because at
# 60 um the diameter bound left the leaves with 3.6 sinks on average and the leaf level took most of the
# tree's power.
export PRE_CTS_TCL = $(flow_dir)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -repair_clock_nets -max_skew 0.4

# port budgets count from the built tree, so timing is repaired after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/clock_repair.tcl
export REPAIR_MODES_TCL = $(flow_dir)/repair_modes.tcl
export CLOCK_REPAIR_SDC = $(SDC_FILE)
export SHIFT_REPAIR_SDC = $(project_dir)/constraints/shift.sdc
export HOLD_SLACK_MARGIN = 0.1

# hold round on the routed database, against extracted parasitics
export ECO_HOLD_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# routing
# Metal1 carries only the cells' pins and rails
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/route_repair.tcl
export ANTENNA_RATIO_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# finishing
# decap cells break the kit's rule M1.b, so the rows are filled with plain filler cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 1
export SEAL_GDS = $(SEAL_RING_FILE)
