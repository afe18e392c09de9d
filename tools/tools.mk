GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 2

include tools/flow.mk

kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
stdcell_lib = $(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs = $(foreach size,512x32 512x64 512x16 256x32 256x64 64x64,$(kit)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# pad library
# The stage writer and the reference writer refuse a cell that drives an inout port, so both read a run-time copy
# of the slow pad library in which the two-way pad's pad pin is a plain input. Its core pins keep their timing.
PAD_LIB = build/synth/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

$(PAD_LIB): $(kit)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
	mkdir -p $(@D)
	awk '/^ *cell *\(/ { two_way = /sg13g2_IOPadInOut16mA/ } \
	  two_way && /direction : "inout";/ { sub(/inout/, "input") } \
	  two_way && (/function : "c2p";/ || /three_state : /) { next } { print }' $< > $@

# synthesis: the output folder, the pad library, then the RTL files
SYNTHESIZE = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# equivalence
# eqcheck reads no path through a link and no input in its own folder, so it runs in the real folder of
# build/eqcheck with its inputs copied into in/.
EQUIV_DIR = build/eqcheck
EQUIV_ODB ?= $(FLOW_RESULTS)/3_place.odb

EQUIV_REFERENCE = $(GATESYN) ref --top som_chip --lib $(stdcell_lib) --lib $(PAD_LIB) $(addprefix --lib ,$(sram_libs))
EQUIV_NETLIST = ODB_IN=$(EQUIV_ODB) $(LAYPNR) -exit -no_init tools/eqcheck/netlist.tcl
EQUIV_PROVE = $(EQCHECK) --config $(abspath tools/eqcheck/som_chip.yaml)
EQUIV_LIBS = $(stdcell_lib) $(EQUIV_PAD_LIB) $(sram_libs)

# eqcheck takes a cell marked as a pad for a black box, so a constant held at a port would not reach the core. Its
# copy of the pad library drops that mark on the input pad, whose function is a plain wire.
EQUIV_PAD_LIB = build/synth/lib/equiv/sg13g2_io_slow_1p08V_3p0V_125C.lib

$(EQUIV_PAD_LIB): $(PAD_LIB)
	mkdir -p $(@D)
	awk '/^ *cell *\(/ { plain_input = /sg13g2_IOPadIn\)/ } plain_input && /pad_cell : true;/ { next } { print }' $< > $@

# equivalence to the reference, the function of release 1.2 with the tree's ID
# The full job proves the reference RTL against the tree's netlist from the reset. The pairs job compares the
# synthesized reference with the tree's netlist register by register, with the registers that cannot pair or that
# a repair changes cut into shared free inputs, and the base job proves that synthesized reference against the
# reference RTL.
EQUIV_REFERENCE_DIR = build/equiv_reference
EQUIV_REFERENCE_FULL = $(EQCHECK) --config $(abspath tools/eqcheck/reference.yaml)
EQUIV_REFERENCE_PAIRS = $(EQCHECK) --config $(abspath tools/eqcheck/reference_pairs.yaml)
EQUIV_REFERENCE_CUT = python3 tools/eqcheck/reference_cut.py
EQUIV_REFERENCE_POINTS = python3 tools/eqcheck/reference_points.py

# hand-off views of the final layout, one corner a call

# own checks that run the simulator
FOUR_STATE = tools/checks/four_state.sh
SCAN_SHIFT = tools/checks/scan_shift.sh
include tools/eco.mk
