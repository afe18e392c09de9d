# metal-only revision: the frame interrupt, patched into the routed layout of release 1.1
ECO_DIR = eco/frame_irq
ECO_WORK = $(abspath build/frame_irq/flow)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/som_chip/base
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/som_chip/base
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_PATCH = $(ECO_WORK)/patch
START_RECORD = $(ECO_DIR)/release_1_1.digest
eco_orfs = $(orfs) WORK_HOME=$(ECO_WORK)

# stamps, as for the flow's stages
define eco_stamp
	mkdir -p $(ECO_STAMPS)
	{ echo '$(flow_tool_version) $(FLOW_THREADS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_STAMPS)/start: $(STAMPS)/gds $(START_RECORD) scripts/layer_digest.py scripts/base_layers.py FORCE
	$(eco_stamp)
$(ECO_STAMPS)/patch: $(ECO_STAMPS)/start $(addprefix $(ECO_DIR)/,patch.tsv patch_route.tcl splice_routes.py \
  final_database.tcl) FORCE
	$(eco_stamp)
$(ECO_STAMPS)/gds: $(ECO_STAMPS)/patch flow/seal_ring.py flow/metal_fill.py FORCE
	$(eco_stamp)

# the start: the rebuilt layout of release 1.1 must be the released one
$(ECO_WORK)/start.log: $(ECO_STAMPS)/start $(FLOW_RESULTS)/6_filled.gds
	mkdir -p $(@D)
	python3 scripts/layer_digest.py $(FLOW_RESULTS)/6_filled.gds --def $(FLOW_RESULTS)/6_final.def \
	  --check $(START_RECORD) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# patch, route the patch nets with every other net held, and splice their wiring into the start
$(ECO_RESULTS)/6_final.def: $(ECO_STAMPS)/patch $(ECO_WORK)/start.log
	rm -rf $(ECO_PATCH) $(ECO_RESULTS)
	mkdir -p $(ECO_PATCH) $(ECO_RESULTS)
	START_DEF=$(FLOW_RESULTS)/6_final.def PATCH_FILE=$(ECO_DIR)/patch.tsv TOUCHED_FILE=$(ECO_PATCH)/touched.txt \
	  PATCHED_DEF=$(ECO_PATCH)/patched.def ROUTED_DEF=$(ECO_PATCH)/routed.def \
	  ROUTE_DRC_REPORT=$(ECO_PATCH)/route_drc.rpt ANTENNA_REPORT=$(ECO_PATCH)/antenna.rpt \
	  THREADS=$(FLOW_THREADS) \
	  $(LAYPNR) -exit -no_init $(ECO_DIR)/patch_route.tcl 2>&1 | tee $(ECO_PATCH)/patch_route.log
	test ! -s $(ECO_PATCH)/route_drc.rpt
	grep -q 'Found 0 net violations' $(ECO_PATCH)/patch_route.log
	python3 $(ECO_DIR)/splice_routes.py --patched $(ECO_PATCH)/patched.def --routed $(ECO_PATCH)/routed.def \
	  --touched $(ECO_PATCH)/touched.txt --output $@.tmp
	mv $@.tmp $@
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(eco_orfs) RUN_SCRIPT=$(abspath $(ECO_DIR)/final_database.tcl) RUN_LOG_NAME_STEM=6_eco_database run
	test -s $(ECO_RESULTS)/6_final.v -a -s $(ECO_RESULTS)/6_final.odb

# parasitics and timing of each corner and mode, as for release 1.1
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

# merged and filled GDS with the seal ring of release 1.1, which the die keeps
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds $(ECO_REPORTS)/6_timing.log
	$(klayout_tmp) $(eco_orfs) do-gds

$(ECO_RESULTS)/6_filled.gds: $(ECO_RESULTS)/6_final.gds
	rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(klayout_tmp) \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/metal_fill.py -rd input=$< -rd output=$@
	test -s $@

# layers below Metal1 against the start, and the mask list of the revision
$(ECO_WORK)/base_layers.log: $(ECO_RESULTS)/6_filled.gds
	$(klayout_tmp) $(KLAYOUT) -b -r scripts/base_layer_xor.py -rd gds=$< -rd reference=$(FLOW_RESULTS)/6_filled.gds \
	  -rd threads=4 -rd report=$(ECO_WORK)/mask_list.txt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: eco-start eco-layout eco-gds eco-base-layers
eco-start: $(ECO_WORK)/start.log
eco-layout: $(ECO_REPORTS)/6_timing.log
eco-gds: $(ECO_RESULTS)/6_filled.gds
eco-base-layers: $(ECO_WORK)/base_layers.log
