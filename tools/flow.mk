LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_THREADS ?= 8
FLOW_WORK = $(abspath build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/som_chip/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/som_chip/base
FLOW_NETLIST = $(abspath build/synth/som_chip.v)
FLOW_CONFIG = $(abspath flow/config.mk)
STAMPS = $(FLOW_WORK)/stamps
FLOOR_SIZE_FILE = $(FLOW_WORK)/core_size.mk
SEAL_RING_FILE = $(FLOW_WORK)/sealring.gds

flow_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
export LAYOUT_LEFS = $(flow_platform)/lef/sg13g2_tech.lef $(flow_platform)/lef/sg13g2_stdcell.lef \
  $(flow_platform)/lef/sg13g2_io.lef $(flow_platform)/lef/bondpad_70x70.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef)

# the flow runs each stage with its do- target, which checks no dates, while the stamps below decide what is redone
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  FLOOR_SIZE_FILE=$(FLOOR_SIZE_FILE) SEAL_RING_FILE=$(SEAL_RING_FILE)

# stamps
# each stamp holds a checksum of its stage's inputs and of the stamp before it, and is rewritten only when that
# checksum changes, so a stage runs again only when the content of something it reads has changed.
flow_tool_version = $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)
define input_stamp
	mkdir -p $(STAMPS)
	{ echo '$(flow_tool_version) $(FLOW_THREADS)'; cat $(filter-out FORCE,$^) $(FLOW_CONFIG) constraints/*.sdc; } \
	  | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: $(FLOW_NETLIST) FORCE
	$(input_stamp)
$(STAMPS)/floorplan: $(STAMPS)/synth $(addprefix flow/,core_size.tcl pad_ring.tcl tracks.tcl route_layers.tcl \
  scan_swap.tcl spare_cells.tcl macro_place.tcl tapcell.tcl clock_trunk.tcl pdn.tcl) FORCE
	$(input_stamp)
$(STAMPS)/place: $(STAMPS)/floorplan flow/scan_stitch.tcl flow/spare_place.tcl FORCE
	$(input_stamp)
$(STAMPS)/cts: $(STAMPS)/place flow/clock_tree.tcl flow/clock_repair.tcl flow/repair_modes.tcl flow/shift_hold.tcl FORCE
	$(input_stamp)
$(STAMPS)/route: $(STAMPS)/cts flow/route_layers.tcl flow/repair_modes.tcl flow/route_repair.tcl flow/adc_pad_nets.tcl \
  flow/final_parasitics.tcl flow/eco_hold.tcl FORCE
	$(input_stamp)
$(STAMPS)/final: $(STAMPS)/route flow/final_parasitics.tcl FORCE
	$(input_stamp)
$(STAMPS)/gds: $(STAMPS)/final flow/seal_ring.py flow/metal_fill.py FORCE
	$(input_stamp)

# netlist
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_WORK)
	$(orfs) $(FLOW_RESULTS)/1_synth.odb

# floorplan
# the first pass places the pad ring on a generous die only to measure the cells after the flop swap and the
# tie cells, and core_size.tcl then writes the outline that the real pass uses
$(FLOOR_SIZE_FILE): $(STAMPS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	rm -f $@
	$(orfs) DIE_AREA="0 0 3600 3600" CORE_AREA="355 355 3245 3245" do-2_1_floorplan
	$(orfs) RUN_SCRIPT=$(abspath flow/core_size.tcl) RUN_LOG_NAME_STEM=2_0_core_size run
	test -s $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOOR_SIZE_FILE)
	$(orfs) do-floorplan
	ODB_IN=$@ DEF_OUT=$(FLOW_WORK)/floorplan.def $(LAYPNR) -exit -no_init flow/write_def.tcl

# placement
$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place $(FLOW_RESULTS)/2_floorplan.odb
	$(orfs) do-place
	ODB_IN=$@ DEF_OUT=$(FLOW_WORK)/placed.def $(LAYPNR) -exit -no_init flow/write_def.tcl

# clock tree, functional repair, then shift-mode hold repair in a session of its own
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_2_shift_hold.odb
	$(orfs) do-4_1_cts
	$(orfs) RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold run
	test -s $(FLOW_RESULTS)/4_2_shift_hold.odb
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $@
	ODB_IN=$@ DEF_OUT=$(FLOW_WORK)/cts.def $(LAYPNR) -exit -no_init flow/write_def.tcl

# routing, then a hold round on the routed database
# laypnr cannot extract this chip (RCX-0577, below), so OpenROAD extracts each corner from the routed DEF and
# the hold round in laypnr reads those parasitics. The round replaces 5_route.odb, which the final stage reads.
$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route $(FLOW_RESULTS)/4_cts.odb
	$(orfs) do-route
	ODB_IN=$@ DEF_OUT=$(FLOW_RESULTS)/5_route.def $(LAYPNR) -exit -no_init flow/write_def.tcl
	for corner in slow fast; do \
	  $(orfs) OPENROAD_EXE=$(shell command -v $(OPENROAD)) CORNERS=$$corner TIMING_MODE=func TIMING_STEM=5_route \
	    RUN_SCRIPT=$(abspath flow/final_parasitics.tcl) RUN_LOG_NAME_STEM=5_3_parasitics_$$corner run || exit 1; \
	done
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	$(orfs) RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco run
	test -s $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $@

# fill, final DEF, netlist and parasitics of each corner
# laypnr refuses to extract a chip whose ports meet their pads by abutment (RCX-0577), so the stock report times by
# global routes, and OpenROAD extracts and times each corner and mode from the final DEF.
$(FLOW_RESULTS)/6_final.def: $(STAMPS)/final $(FLOW_RESULTS)/5_route.odb
	$(orfs) RCX_RULES= do-finish

$(FLOW_REPORTS)/6_timing.log: $(FLOW_RESULTS)/6_final.def
	rm -f $(FLOW_RESULTS)/6_final_*.spef
	for corner in slow fast; do for mode in func shift; do \
	  $(orfs) OPENROAD_EXE=$(shell command -v $(OPENROAD)) CORNERS=$$corner TIMING_MODE=$$mode TIMING_STEM=6_final \
	    RUN_SCRIPT=$(abspath flow/final_parasitics.tcl) RUN_LOG_NAME_STEM=6_2_timing_$${mode}_$$corner run || exit 1; \
	done; done > $@.tmp
	test -s $(FLOW_RESULTS)/6_final_slow.spef -a -s $(FLOW_RESULTS)/6_final_fast.spef
	grep -A 12 '^mode ' $@.tmp > $@
	rm $@.tmp

# seal ring and merged GDS with pads and bond pads
# The kit's cell library writes a module by a fixed name into the temporary folder and deletes it after loading,
# so KLayout sessions that start together would race on that file. Each session gets a folder of its own.
klayout_tmp = TMPDIR=$$(mktemp -d)

$(FLOW_RESULTS)/6_final.gds: $(STAMPS)/gds $(FLOW_REPORTS)/6_timing.log
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(FLOW_RESULTS)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(klayout_tmp) \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/seal_ring.py -rd die="$$die" -rd output=$(SEAL_RING_FILE)
	$(klayout_tmp) $(orfs) do-gds

# tiled fill of active, poly and Metal1 to Metal5 to the kit's density rules, on the merged GDS
$(FLOW_RESULTS)/6_filled.gds: $(FLOW_RESULTS)/6_final.gds
	rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(klayout_tmp) \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/metal_fill.py -rd input=$< -rd output=$@
	test -s $@

# targets
.PHONY: layout-floorplan layout-place layout-cts layout-route layout-final layout-gds layout-views
.PHONY: layout-check layout-image

layout-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
layout-place: $(FLOW_RESULTS)/3_place.odb
layout-cts: $(FLOW_RESULTS)/4_cts.odb
layout-route: $(FLOW_RESULTS)/5_route.odb
layout-final: $(FLOW_REPORTS)/6_timing.log
layout-gds: $(FLOW_RESULTS)/6_filled.gds

# hand-off views
# every view is taken from the tree's own final layout, the folded design, which its filled GDS stands for
VIEW_RESULTS = $(FLOW_RESULTS)
VIEWS = $(abspath build/views)
view_corners = slow fast
view_modes = func shift mbist
view_files = som_chip.gds som_chip.lef som_chip.v som_chip.def som_chip.scan_chains som_chip.spares \
  $(foreach corner,$(view_corners),som_chip_$(corner).lib som_chip_$(corner).spef) \
  $(foreach mode,$(view_modes),sdc/$(mode).sdc)

# extraction rules of each corner, the kit's rules scaled to the spread of the kit's process specification
view_rc = $(VIEWS)/work/rc
.PRECIOUS: $(view_rc)/%.rules $(view_rc)/%.vias

$(view_rc)/%.rules $(view_rc)/%.vias: $(flow_platform)/rcx_patterns.rules scripts/corner_rc_rules.py
	mkdir -p $(view_rc)
	python3 scripts/corner_rc_rules.py --rules $< --corner $* --out $(view_rc)/$*.rules --vias $(view_rc)/$*.vias

# parasitics of each corner, extracted by OpenROAD from the final DEF as in the flow, since laypnr refuses this chip
$(VIEWS)/som_chip_%.spef: $(VIEW_RESULTS)/6_filled.gds $(view_rc)/%.rules $(view_rc)/%.vias scripts/view_parasitics.tcl \
  scripts/kit_views.tcl
	rm -f $@ $@.tmp
	DEF_IN=$(VIEW_RESULTS)/6_final.def RC_CORNER=$* RC_RULES=$(view_rc)/$*.rules VIA_RESISTANCE=$(view_rc)/$*.vias \
	  SPEF_OUT=$@.tmp $(OPENROAD) -exit -no_init scripts/view_parasitics.tcl > $(view_rc)/$*.log 2>&1 \
	  || { tail -n 20 $(view_rc)/$*.log; exit 1; }
	grep -q 'RCX-0435.*$(view_rc)/$*.rules' $(view_rc)/$*.log \
	  || { echo "views: the $* parasitics were not extracted with the $* rules"; exit 1; }
	test -s $@.tmp
	mv $@.tmp $@

# Liberty of each corner
# Each corner is written in a session of its own, because one with several gives every view the slow corner's
# clock-to-output. The abstract step reads its parasitics from 6_final.spef, a name that the flow does not write,
# so each session runs in a work folder of its own where that name links to the corner's extraction, and the
# flow's results are only read.
view_results = $(VIEWS)/work/$*/results/ihp-sg13g2/som_chip/base

$(VIEWS)/som_chip_%.lib: $(VIEWS)/som_chip_%.spef
	rm -rf $(VIEWS)/work/$*
	mkdir -p $(view_results)
	ln -s $(VIEW_RESULTS)/6_final.odb $(view_results)/6_final.odb
	ln -s $< $(view_results)/6_final.spef
	cp $(VIEW_RESULTS)/6_final.sdc $(VIEW_RESULTS)/clock_period.txt $(view_results)/
	$(orfs) WORK_HOME=$(VIEWS)/work/$* CORNERS=$* do-generate_abstract
	grep -q '^read_spef' $(VIEWS)/work/$*/logs/ihp-sg13g2/som_chip/base/generate_abstract.log \
	  || { echo "views: the $* Liberty was written without the extracted parasitics"; exit 1; }
	cp $(view_results)/som_chip_$*.lib $@

# the abstract LEF does not depend on the corner
$(VIEWS)/som_chip.lef: $(VIEWS)/som_chip_slow.lib
	cp $(VIEWS)/work/slow/results/ihp-sg13g2/som_chip/base/som_chip.lef $@

# copies of the final layout
$(VIEWS)/som_chip.gds: $(VIEW_RESULTS)/6_filled.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/som_chip.v: $(VIEW_RESULTS)/6_filled.gds
	mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@

$(VIEWS)/som_chip.def: $(VIEW_RESULTS)/6_filled.gds
	mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.def $@

# constraints of each mode, under their own names, because mbist.sdc reads func.sdc from its own folder
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# spare cells of the final layout, with the nets that hold their inputs
$(VIEWS)/som_chip.spares: $(VIEWS)/som_chip.def scripts/spare_list.py
	python3 scripts/spare_list.py --def $< --lef $(flow_platform)/lef/sg13g2_stdcell.lef --out $@

# scan chain order of the hand-off netlist
$(VIEWS)/som_chip.scan_chains: $(VIEWS)/som_chip.v scripts/scan_chains.py scripts/netlist_reader.py
	python3 scripts/scan_chains.py $< --order $@

layout-views: $(addprefix $(VIEWS)/,$(view_files))

# checks, pictures and the pad map, from DEF
layout-check:
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_WORK)/floorplan.def FLOW_SETTINGS=$(FLOW_CONFIG) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_WORK)/placed.def FLOW_SETTINGS=$(FLOW_CONFIG) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

layout-image: $(FLOW_RESULTS)/6_final.def
	DEF_IN=$(FLOW_WORK)/placed.def IMAGE_OUT=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 2 -exit -no_init flow/placed_image.tcl
	DEF_IN=$(FLOW_RESULTS)/6_final.def IMAGE_OUT=$(FLOW_WORK)/routed.png SMALL_IMAGE_OUT=$(abspath doc/layout.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 2 -exit -no_init flow/placed_image.tcl
	DEF_IN=$(FLOW_RESULTS)/6_final.def IMAGE_OUT=$(abspath doc/spare_cells.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -threads 2 -no_init scripts/spare_image.tcl
	python3 scripts/pad_map.py --def $(FLOW_RESULTS)/6_final.def --output doc/pad_map.rst
