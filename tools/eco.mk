# metal-only revision, patched into the routed layout of the tree
# A revision supplies its patch table, the record of the release it starts from, the layers its patch nets are
# routed on and the endpoints whose slack it reports, for example
#   make eco-gds ECO_PATCH=eco/fix/patch.tsv ECO_START_RECORD=eco/release_1_2.digest ECO_ROUTE_LAYERS=Metal2-Metal3
# on a branch whose tree builds the released layout. ECO_START_WORK names the flow folder of that layout when it
# is not the flow's own, such as that of the patched layout of an earlier metal revision.
ECO_DIR = eco
ECO_PATCH ?=
ECO_START_RECORD ?=
ECO_ROUTE_LAYERS ?= Metal2-Metal3
ECO_ENDPOINTS ?=
ECO_START_WORK ?= $(FLOW_WORK)
ECO_START_RESULTS = $(ECO_START_WORK)/results/ihp-sg13g2/som_chip/base
ECO_WORK = $(abspath build/eco/flow)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/som_chip/base
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/som_chip/base
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_PATCH_WORK = $(ECO_WORK)/patch
eco_orfs = $(orfs) WORK_HOME=$(ECO_WORK) SEAL_RING_FILE=$(ECO_START_WORK)/sealring.gds

define eco_inputs
	test -n "$(ECO_PATCH)" -a -s "$(ECO_PATCH)" || { echo "eco: ECO_PATCH names no patch table"; exit 1; }
	test -n "$(ECO_START_RECORD)" -a -s "$(ECO_START_RECORD)" || { echo "eco: ECO_START_RECORD names no record"; exit 1; }
endef

# stamps, as for the flow's stages
define eco_stamp
	$(eco_inputs)
	mkdir -p $(ECO_STAMPS)
	{ echo '$(flow_tool_version) $(FLOW_THREADS) $(ECO_ROUTE_LAYERS) $(ECO_START_WORK)'; \
	  cat $(filter-out FORCE,$^) $(ECO_PATCH) $(ECO_START_RECORD); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the start is the final DEF of the start's flow folder, so another folder's layout does not hang on the tree's
$(ECO_STAMPS)/start: $(ECO_START_RESULTS)/6_final.def scripts/layer_digest.py scripts/base_layers.py FORCE
	$(eco_stamp)
$(ECO_STAMPS)/patch: $(ECO_STAMPS)/start $(addprefix $(ECO_DIR)/,patch_route.tcl splice_routes.py final_database.tcl) \
  scripts/kit_views.tcl FORCE
	$(eco_stamp)
$(ECO_STAMPS)/gds: $(ECO_STAMPS)/patch flow/seal_ring.py flow/metal_fill.py FORCE
	$(eco_stamp)

# the start: the rebuilt layout must be the released one
$(ECO_WORK)/start.log: $(ECO_STAMPS)/start $(ECO_START_RESULTS)/6_filled.gds
	mkdir -p $(@D)
	python3 scripts/layer_digest.py $(ECO_START_RESULTS)/6_filled.gds --def $(ECO_START_RESULTS)/6_final.def \
	  --check $(ECO_START_RECORD) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# patch, route the patch nets with every other net held, and splice their wiring into the start
$(ECO_RESULTS)/6_final.def: $(ECO_STAMPS)/patch $(ECO_WORK)/start.log
	rm -rf $(ECO_PATCH_WORK) $(ECO_RESULTS)
	mkdir -p $(ECO_PATCH_WORK) $(ECO_RESULTS)
	START_DEF=$(ECO_START_RESULTS)/6_final.def PATCH_FILE=$(ECO_PATCH) TOUCHED_FILE=$(ECO_PATCH_WORK)/touched.txt \
	  PATCHED_DEF=$(ECO_PATCH_WORK)/patched.def ROUTED_DEF=$(ECO_PATCH_WORK)/routed.def \
	  ROUTE_DRC_REPORT=$(ECO_PATCH_WORK)/route_drc.rpt ANTENNA_REPORT=$(ECO_PATCH_WORK)/antenna.rpt \
	  ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) THREADS=$(FLOW_THREADS) \
	  $(LAYPNR) -exit -no_init $(ECO_DIR)/patch_route.tcl 2>&1 | tee $(ECO_PATCH_WORK)/patch_route.log
	test ! -s $(ECO_PATCH_WORK)/route_drc.rpt
	grep -q 'Found 0 net violations' $(ECO_PATCH_WORK)/patch_route.log
	python3 $(ECO_DIR)/splice_routes.py --patched $(ECO_PATCH_WORK)/patched.def --routed $(ECO_PATCH_WORK)/routed.def \
	  --touched $(ECO_PATCH_WORK)/touched.txt --output $@.tmp
	mv $@.tmp $@
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_START_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(eco_orfs) RUN_SCRIPT=$(abspath $(ECO_DIR)/final_database.tcl) RUN_LOG_NAME_STEM=6_eco_database run
	test -s $(ECO_RESULTS)/6_final.v -a -s $(ECO_RESULTS)/6_final.odb

# parasitics and timing of each corner and mode, as for the tree's layout
$(ECO_REPORTS)/6_timing.log: $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_RESULTS)/6_final_*.spef
	mkdir -p $(@D)
	for corner in slow fast; do for mode in func shift; do \
	  $(eco_orfs) OPENROAD_EXE=$(shell command -v $(OPENROAD)) CORNERS=$$corner TIMING_MODE=$$mode TIMING_STEM=6_final \
	    RUN_SCRIPT=$(abspath flow/final_parasitics.tcl) RUN_LOG_NAME_STEM=6_2_timing_$${mode}_$$corner run || exit 1; \
	done; done > $@.tmp
	test -s $(ECO_RESULTS)/6_final_slow.spef -a -s $(ECO_RESULTS)/6_final_fast.spef
	grep -A 12 '^mode ' $@.tmp > $@
	rm $@.tmp

# merged and filled GDS with the seal ring of the start, which the die keeps
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds $(ECO_REPORTS)/6_timing.log
	$(klayout_tmp) $(eco_orfs) do-gds

$(ECO_RESULTS)/6_filled.gds: $(ECO_RESULTS)/6_final.gds
	rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(klayout_tmp) \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/metal_fill.py -rd input=$< -rd output=$@
	test -s $@

# layers below Metal1 against the start, and the mask list of the revision
$(ECO_WORK)/base_layers.log: $(ECO_RESULTS)/6_filled.gds
	$(klayout_tmp) $(KLAYOUT) -b -r scripts/base_layer_xor.py -rd gds=$< -rd reference=$(ECO_START_RESULTS)/6_filled.gds \
	  -rd threads=4 -rd report=$(ECO_WORK)/mask_list.txt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# slack of the endpoints that the patch drives, one corner a session
$(ECO_WORK)/patched_paths.log: $(ECO_REPORTS)/6_timing.log
	test -n "$(ECO_ENDPOINTS)" || { echo "eco: ECO_ENDPOINTS names no endpoint"; exit 1; }
	for corner in slow fast; do \
	  LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef CORNER=$$corner MODE=func \
	    PINS='$(ECO_ENDPOINTS)' $(OPENROAD) -threads 1 -exit -no_init $(ECO_DIR)/patched_paths.tcl || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

.PHONY: eco-start eco-layout eco-gds eco-base-layers eco-patched-paths
eco-start: $(ECO_WORK)/start.log
eco-layout: $(ECO_REPORTS)/6_timing.log
eco-gds: $(ECO_RESULTS)/6_filled.gds
eco-base-layers: $(ECO_WORK)/base_layers.log
eco-patched-paths: $(ECO_WORK)/patched_paths.log
