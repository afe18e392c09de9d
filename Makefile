SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
synth_dir = build/synth
netlist = $(abspath $(synth_dir)/som_chip.v)
config = signoff/som_chip.toml

.PHONY: synth floorplan place cts route gds equiv equiv-reference early early-synth ci signoff signoff-inputs views clean check-labeler-wrap check-four-state check-four-state-netlist check-scan check-mbist check-gating check-sram-hold check-idle-sweep check-clear-path check-topmetal2 check-topmetal2-cases trace-compare clock-insertion power-workloads power-report power-baseline ir-map layout-own-checks

# synthesis
synth: $(netlist)

$(netlist): $(rtl) $(PAD_LIB) constraints/func.sdc tools/synth.tcl design.json
	rm -rf $(synth_dir)/stages
	mkdir -p $(synth_dir)
	$(SYNTHESIZE) $(synth_dir) $(PAD_LIB) $(rtl) 2>&1 | tee $(synth_dir)/synth.log

# layout stages
floorplan: layout-floorplan
place: layout-place
cts: layout-cts
route: layout-route
gds: layout-gds

# the placed netlist against the RTL
equiv: $(netlist) $(EQUIV_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/lib/
	cp -r $(synth_dir)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(rtl) 2>&1 | tee $(EQUIV_DIR)/reference.log
	NETLIST_OUT=$(abspath $(EQUIV_DIR)/in/net.v) $(EQUIV_NETLIST) 2>&1 | tee $(EQUIV_DIR)/netlist.log
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_PROVE) 2>&1 | tail -n 5

# the tree's netlist against the function of release 1.2 with the tree's ID
# EQUIV_PATCH takes the netlist of a patched copy of rtl/ instead of the tree's. A difference outside the registers
# that the repairs of revision 2.1 change, a job that does not run or an unproved point outside every group fails
# the target. Points left unproved are listed by group in points.txt and counted in the summary.
EQUIV_PATCH ?=
equiv_ref = $(EQUIV_REFERENCE_DIR)
equiv_ref_synth = $(if $(EQUIV_PATCH),$(equiv_ref)/patched/synth,$(synth_dir))
equiv_ref_files = $$(cat $(equiv_ref)/reference/files.txt)
equiv_ref_run = { $(1) > run.log 2>&1; echo $$? > exit; }

equiv-reference: $(EQUIV_LIBS) $(PAD_LIB) $(if $(EQUIV_PATCH),$(EQUIV_PATCH),$(netlist))
	rm -rf $(equiv_ref)
	scripts/reference_rtl.sh $(equiv_ref)/reference
	mkdir -p $(equiv_ref)/reference/synth
	$(SYNTHESIZE) $(equiv_ref)/reference/synth $(PAD_LIB) $(equiv_ref_files) > $(equiv_ref)/reference/synth.log 2>&1
	$(if $(EQUIV_PATCH),mkdir -p $(equiv_ref)/patched/synth)
	$(if $(EQUIV_PATCH),cp -r rtl $(equiv_ref)/patched/rtl)
	$(if $(EQUIV_PATCH),patch --batch --forward --no-backup-if-mismatch -d $(equiv_ref)/patched -p1 < $(EQUIV_PATCH))
	$(if $(EQUIV_PATCH),$(SYNTHESIZE) $(equiv_ref_synth) $(PAD_LIB) $(addprefix $(equiv_ref)/patched/,$(rtl)) \
	  > $(equiv_ref)/patched/synth.log 2>&1)

	for job in full base pairs; do mkdir -p $(equiv_ref)/$$job/in/lib; cp $(EQUIV_LIBS) $(equiv_ref)/$$job/in/lib/; done
	$(EQUIV_REFERENCE) -o $(equiv_ref)/full/in/ref.v --findings $(equiv_ref)/full/in/ref.findings $(equiv_ref_files) \
	  > $(equiv_ref)/reference.log 2>&1
	cp $(equiv_ref_synth)/som_chip.v $(equiv_ref)/full/in/net.v
	cp -r $(equiv_ref_synth)/stages $(equiv_ref)/full/in/stages
	cp $(equiv_ref)/full/in/ref.v $(equiv_ref)/base/in/ref.v
	cp $(equiv_ref)/reference/synth/som_chip.v $(equiv_ref)/base/in/net.v
	cp -r $(equiv_ref)/reference/synth/stages $(equiv_ref)/base/in/stages
	$(EQUIV_REFERENCE_CUT) $(equiv_ref)/reference/synth/som_chip.v $(equiv_ref_synth)/som_chip.v \
	  $(equiv_ref)/pairs/in/ref.v $(equiv_ref)/pairs/in/net.v $(equiv_ref)/pairs/cut.tsv

	cd $$(realpath $(equiv_ref)/base) && $(call equiv_ref_run,$(EQUIV_REFERENCE_FULL))
	cd $$(realpath $(equiv_ref)/pairs) && $(call equiv_ref_run,$(EQUIV_REFERENCE_PAIRS))
	cd $$(realpath $(equiv_ref)/full) && $(call equiv_ref_run,$(EQUIV_REFERENCE_FULL))
	$(EQUIV_REFERENCE_POINTS) $(equiv_ref)

# sign-off
early-synth: $(netlist)
	signoff run $(config) --early $(netlist)

early:
	signoff run $(config) --early $(FLOW_WORK)/placed.def

ci:
	signoff run $(config) --only lock,design,bench,coverage,mutants
	$(MAKE) check-labeler-wrap
	$(MAKE) check-idle-sweep
	$(MAKE) check-topmetal2-cases
	$(MAKE) trace-compare
	$(MAKE) place layout-check
	$(MAKE) early equiv

# Every own check runs even when an earlier one or the command fails, and any failure fails the target. The
# activity files and the power results come first, because faults of the sign-off run read them.
SIGNOFF_FLAGS ?=
signoff_inputs = $(activity_files) $(power_results)

signoff-inputs: gds
	$(MAKE) layout-check $(signoff_inputs)

signoff: signoff-inputs
	status=0; signoff run $(config) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k layout-own-checks check-clear-path check-topmetal2 check-scan check-mbist check-gating check-four-state \
	  check-four-state-netlist check-labeler-wrap check-sram-hold check-idle-sweep trace-compare equiv-reference \
	  || status=1; \
	exit $$status

# hand-off views
views: layout-views

# own checks
# the labeler alone through the row-number wrap
check-labeler-wrap:
	tools/checks/labeler_wrap.sh

check-four-state:
	$(FOUR_STATE)

check-four-state-netlist: $(netlist)
	$(FOUR_STATE) --netlist $(netlist)

# the core reset's clear of the output port at both corners, each with its own extraction and in its own session
check-clear-path: $(VIEWS)/som_chip_slow.spef $(VIEWS)/som_chip_fast.spef
	mkdir -p $(check_dir)
	status=0; for corner in slow fast; do \
	  CLEAR_CORNER=$$corner LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(VIEWS)/som_chip_$$corner.spef \
	    $(OPENROAD) -threads 4 -exit -no_init scripts/clear_path.tcl > $(check_dir)/clear_path_$$corner.log 2>&1 \
	    || status=1; \
	  grep '^clear path' $(check_dir)/clear_path_$$corner.log || status=1; \
	done; exit $$status

# rule TM2.bR of the kit (TopMetal2 beside lines wider than 5 um over runs of more than 50 um) on the filled layout,
# which the kit's deck does not find between two wide lines
check-topmetal2: layout-gds
	mkdir -p $(check_dir)
	klayout -b -r scripts/topmetal2_wide_space.py -rd gds=$(FLOW_RESULTS)/6_filled.gds 2>&1 \
	  | tee $(check_dir)/topmetal2_wide_space.log

# the same check on seven drawn cases, of which it must report cases 1, 5 and 7 and fail
topmetal2_cases = build/ownchecks/topmetal2
check-topmetal2-cases:
	mkdir -p $(topmetal2_cases)
	klayout -b -r tests/cases/topmetal2_wide_space.py -rd out=$(topmetal2_cases)/cases.gds
	status=0; klayout -b -r scripts/topmetal2_wide_space.py -rd gds=$(topmetal2_cases)/cases.gds \
	  > $(topmetal2_cases)/check.log 2>&1 || status=$$?; cat $(topmetal2_cases)/check.log; \
	test $$status -eq 1 && grep -qx 'topmetal2 wide space: FAIL 3 of TM2.bR .*' $(topmetal2_cases)/check.log \
	  && test "$$(grep -o 'at ([0-9., ]*)' $(topmetal2_cases)/check.log | tr '\n' ' ')" \
	    = 'at (52.00, 98.50) at (930.00, 111.00) at (1311.50, 150.00) ' \
	  && echo 'topmetal2 cases: PASS, cases 1, 5 and 7 reported and no other'

check-scan: layout-gds
	$(SCAN_SHIFT) --def $(FLOW_RESULTS)/6_final.def

# memory BIST on the final netlist, with the kit's memory models and with one stuck cell
check-mbist: layout-gds
	tools/checks/mbist_stuck.sh $(FLOW_RESULTS)/6_final.v

check-gating: $(netlist)
	python3 scripts/clock_gate_share.py $(netlist)

# the edge of sample 0 after a clock stop or an ADC reset release near the idle threshold, in three sweeps of the
# bench's threshold case
check-idle-sweep:
	tools/checks/idle_sweep.sh

# every output pin against the revision 2.0 base, in each bench run and the directed cases
# TRACE_PATCH names a patch that is applied to a copy of the tree first
TRACE_PATCH ?=

trace-compare:
	tools/checks/port_trace.sh $(if $(TRACE_PATCH),--patch $(TRACE_PATCH))

# every memory size holds its read data between reads, with the kit's models
check-sram-hold:
	tools/checks/sram_hold.sh

# own layout checks on the routed layout
OPENROAD ?= openroad
check_dir = build/layoutchecks
CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final_slow.spef
check_layout = LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF)
workloads = busy_band idle spectrum_only

clock-insertion: layout-gds
	mkdir -p $(check_dir)
	$(check_layout) $(OPENROAD) -threads 4 -exit -no_init scripts/clock_insertion.tcl 2>&1 \
	  | tee $(check_dir)/clock_insertion.log

# the activity files feed both the power and the IR scripts, so make keeps them
activity_files = $(foreach workload,$(workloads),$(check_dir)/activity/$(workload).saif)
.SECONDARY: $(activity_files)

$(check_dir)/activity/%.saif: $(CHECK_NETLIST) $(wildcard tb/*.sv)
	tools/checks/power_activity.sh $(CHECK_NETLIST) $* $(check_dir)/activity

$(check_dir)/power_%.txt: $(check_dir)/activity/%.saif $(CHECK_DEF)
	$(check_layout) POWER_WORKLOAD=$* POWER_ACTIVITY=$< POWER_RESULT=$@ \
	  $(OPENROAD) -threads 1 -exit -no_init scripts/power_workloads.tcl

power_results = $(foreach workload,$(workloads),$(check_dir)/power_$(workload).txt)

power-workloads: $(power_results)
	python3 scripts/power_workloads.py $(check_dir) | tee $(check_dir)/power_workloads.log

# power by unit, FFT stage and clock network for each workload, written to runs/power
power_dump = build/power_report

$(power_dump)/%.facts.tsv: $(check_dir)/activity/%.saif $(CHECK_DEF)
	$(check_layout) POWER_WORKLOAD=$* POWER_ACTIVITY=$< POWER_DUMP_DIR=$(power_dump) \
	  $(OPENROAD) -threads 1 -exit -no_init scripts/power_report.tcl

POWER_RUN ?= make power-report

power-report: $(foreach workload,$(workloads),$(power_dump)/$(workload).facts.tsv)
	python3 scripts/power_report.py --dump $(power_dump) --out runs/power --run "$(POWER_RUN)" $(workloads)

# standard-cell power by cause and the candidate changes of the next revision, written to runs/power/baseline.rst
baseline_dump = build/power_baseline

$(baseline_dump)/%.facts.tsv: $(check_dir)/activity/%.saif $(CHECK_DEF)
	$(check_layout) BASELINE_STEP=activity POWER_WORKLOAD=$* POWER_ACTIVITY=$< BASELINE_DUMP_DIR=$(baseline_dump) \
	  $(OPENROAD) -threads 1 -exit -no_init scripts/power_baseline.tcl

# placement and slow-corner slacks, once for the layout
$(baseline_dump)/layout.facts.tsv: $(CHECK_DEF)
	$(check_layout) BASELINE_STEP=layout BASELINE_DUMP_DIR=$(baseline_dump) \
	  $(OPENROAD) -threads 1 -exit -no_init scripts/power_baseline.tcl

POWER_BASELINE_RUN ?= make power-baseline

power-baseline: $(foreach workload,$(workloads),$(power_dump)/$(workload).facts.tsv \
    $(baseline_dump)/$(workload).facts.tsv) $(baseline_dump)/layout.facts.tsv
	python3 scripts/power_baseline.py --power-dump $(power_dump) --dump $(baseline_dump) \
	  --out runs/power/baseline.rst --run "$(POWER_BASELINE_RUN)" $(workloads)

# the maps are captioned only in a session with the GUI, which the script ends itself
ir-map: $(check_dir)/activity/busy_band.saif
	$(check_layout) POWER_ACTIVITY=$< POWER_RESULT=$(check_dir)/ir_power.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -threads 4 -no_init scripts/ir_map.tcl 2>&1 | tee $(check_dir)/ir_map.log

layout-own-checks: clock-insertion power-workloads power-report ir-map

clean:
	rm -rf build/synth build/flow $(EQUIV_DIR) $(EQUIV_REFERENCE_DIR) build/views
