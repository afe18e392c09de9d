include = "signoff/som_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/som_chip.v"
def = "build/flow/results/ihp-sg13g2/som_chip/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds"

# The full run reads the layout's DEF with the platform's LEF alone, so the pad and bond pad views are added to
# the kit's list here.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the clock gate and memory enable checks, bound to the RTL only, run apart from the main bench
[[extra_bench]]
top = "som_tb"
files = ["tb/som_stim_pkg.sv", "tb/som_model_pkg.sv", "tb/som_check_pkg.sv", "tb/som_spi_host.sv", "tb/som_adc_driver.sv", "tb/som_port_monitor.sv", "tb/som_tb.sv", "tb/som_gate_check.sv"]
plusargs = ["+test=spectrum_only +gate_checks=2 +memory_checks=12", "+test=idle +gate_checks=2 +memory_checks=12"]

# the read and write check, bound to the RTL only, in the busy-band run that reads and writes every macro
[[extra_bench]]
top = "som_tb"
files = ["tb/som_stim_pkg.sv", "tb/som_model_pkg.sv", "tb/som_check_pkg.sv", "tb/som_spi_host.sv", "tb/som_adc_driver.sv", "tb/som_port_monitor.sv", "tb/som_tb.sv", "tests/som_read_write_check.sv"]
plusargs = ["+test=busy_band +read_write_checks=12"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# pad views at each corner

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the pad reset is asserted at once and released through reset_sync in clk_core and clk_adc"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.adc_reset_request"]
modes = ["func", "mbist"]
reason = "the ADC reset request of the register file and the idle request, asserted at once and released through reset_sync in clk_adc"

[[crossing]]
scheme = "other"
from = ["u_core.cs_seen_high"]
modes = ["func", "mbist"]
reason = "the SPI reset, released only while spi_sclk is stopped, before the first edge of a frame"

[[crossing]]
scheme = "other"
from = ["u_core.u_chip_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "the chip reset of the SPI domain, released by clk_core at any time, also during a transfer. The SPI reset stays asserted until spi_cs_n has been seen high, so the held-word gate u_held_gate stays closed, and u_ack_sync is released with its input equal to its reset value"

[[crossing]]
scheme = "synchroniser"
from = ["out_hold"]
reason = "the host's hold request, an outside pin"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["func", "mbist"]
reason = "the SPI select, which the core watches before it lets the SPI domain leave reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray*", "u_core.u_fifo.rd_gray*"]
reason = "Gray pointers of the sample FIFO, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_entry*"]
reason = "sample FIFO words, read only behind a synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle*", "u_core.u_regs.spi_ack_toggle*"]
reason = "request and acknowledge toggles between the SPI target and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write*", "u_core.u_spi.req_addr*", "u_core.u_spi.req_wdata*", "u_core.u_regs.spi_ack_rdata*"]
reason = "words held stable from their toggle until the other side acknowledges"

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and the chain ends reach the out_data pads only while test_mode is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock domain or edge to the next; transparent while their clock is low, so shift holds across the change"

# pads

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_io_*/pad"]
reason = "the board loads of 10 pF, and 8 pF on spi_io, lie above the pads' Liberty limits but within their delay tables"

[[timing.offset]]
name = ["u_core.u_capture.fall_data*"]
reason = "Q is captured on the falling edge of adc_clk, and the input pad passes a falling edge about 1.2 ns later than a rising one at the slow corner, so these registers are clocked that much after the rising-edge capture registers; both halves of the bus are timed from the adc_clk pin by the port budget"

# power

# The window is the bench's measurement window, as the project's power script takes it, because the whole run
# starts with the bring-up at near-idle power.
[power]
workload = "test=busy_band"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
mode = "func"

# The extra rules run on one core for over an hour on a die of this size; a release of over 10,000 cells leaves
# them out too.
[decks]
extra_rules = false

# chip id

# ID names the mask set, so every bench run must read the value of the specification's revision table
[[goal]]
figure = "bench_min_chip_id"
min = 1397705988
max = 1397705988

[[goal]]
figure = "bench_max_chip_id"
min = 1397705988
max = 1397705988

# full-load power
# Release 2.0 takes full-load standard-cell power to 85% of the revision 2.0 base at most. The base's figure is
# 48.690 mW, from a sign-off power run with this window on the base layout (run record 13).
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 41.386

# faults

# a flop placed in the halo of the coefficient SRAM
[[fault]]
name = "cell_in_macro_keepout"
build = "python3 tests/faults/move_cell.py build/flow/placed.def 'u_core.arith_phase$_DFF_PN0_' u_core.u_channelizer.u_coef.u_macro 20 -7.56"
command = "make layout-check"
says = "standard cells in macro keep-outs"
needs = ["build/flow/floorplan.def", "build/flow/placed.def"]

# a spare cell's input moved from its cluster's tie cell to a logic net
[[fault]]
name = "spare_input_on_logic"
build = "python3 tests/faults/reconnect_pin.py build/flow/placed.def spare_000_nand2 A 'u_core.arith_phase$_DFF_PN0_' Q"
command = "make layout-check"
says = "spare cell inputs are not held by their cluster's tie cells"
needs = ["build/flow/floorplan.def", "build/flow/placed.def"]

# a delay cell in place of a clock trunk buffer
[[fault]]
name = "delay_cell_in_clock_trunk"
build = "python3 tests/faults/resize_cell.py build/flow/results/ihp-sg13g2/som_chip/base/6_final.def 'clock_trunk_3*' sg13g2_dlygate4sd3_1"
command = "LAYOUT_DEF=build/flow/results/ihp-sg13g2/som_chip/base/6_final.def LAYOUT_SPEF=build/flow/results/ihp-sg13g2/som_chip/base/6_final_slow.spef openroad -threads 1 -exit -no_init scripts/clock_insertion.tcl"
says = "clock insertion: FAIL insertion delay over the limit"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.def", "build/flow/results/ihp-sg13g2/som_chip/base/6_final_slow.spef"]

# Every clock gate of the FFT is replaced by a buffer, its unit gate and the bank and word gates below it, because
# the bank gates alone keep the share above the target.
[[fault]]
name = "fft_clock_gate_bypassed"
build = "python3 tests/faults/bypass_clock_gate.py build/synth/som_chip.v u_core.u_gate_fft.u_cell 'u_core.u_fft.*'"
command = "python3 scripts/clock_gate_share.py build/synth/som_chip.v"
says = "(target 92%)\nclock gating: FAIL"
needs = ["build/synth/som_chip.v"]

# The idle run takes the busy-band activity, as if the ADC clock had kept running. Only the idle ratio is judged,
# because the spectrum-only ratio fails without the fault.
[[fault]]
name = "idle_activity_of_busy_band"
build = "cp build/layoutchecks/activity/busy_band.saif build/layoutchecks/activity/idle.saif"
command = "LAYOUT_DEF=build/flow/results/ihp-sg13g2/som_chip/base/6_final.def LAYOUT_SPEF=build/flow/results/ihp-sg13g2/som_chip/base/6_final_slow.spef POWER_WORKLOAD=idle POWER_ACTIVITY=build/layoutchecks/activity/idle.saif POWER_RESULT=build/layoutchecks/power_idle.txt openroad -threads 1 -exit -no_init scripts/power_workloads.tcl && python3 scripts/power_workloads.py build/layoutchecks --workloads idle"
says = "power: FAIL idle takes"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.def", "build/flow/results/ihp-sg13g2/som_chip/base/6_final_slow.spef", "build/layoutchecks/activity/idle.saif", "build/layoutchecks/activity/busy_band.saif", "build/layoutchecks/power_busy_band.txt"]

# full-load activity read with a tenth of its time unit, so ten times the toggle rate
[[fault]]
name = "full_load_activity_tenfold"
build = "sed -i 's/^(TIMESCALE 1 ps)$/(TIMESCALE 100 fs)/' build/layoutchecks/activity/busy_band.saif && grep -qx '(TIMESCALE 100 fs)' build/layoutchecks/activity/busy_band.saif"
command = "LAYOUT_DEF=build/flow/results/ihp-sg13g2/som_chip/base/6_final.def LAYOUT_SPEF=build/flow/results/ihp-sg13g2/som_chip/base/6_final_slow.spef POWER_ACTIVITY=build/layoutchecks/activity/busy_band.saif POWER_RESULT=build/layoutchecks/ir_power.txt QT_QPA_PLATFORM=offscreen openroad -threads 1 -exit -no_init scripts/ir_map.tcl"
says = "drop over the limit"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.def", "build/flow/results/ihp-sg13g2/som_chip/base/6_final_slow.spef", "build/layoutchecks/activity/busy_band.saif"]

# One scan flop's SCE is moved from the scan_en tree to a tie-low net. The bench prints each wrong bit at the
# chain's output as "out_data V, expected V".
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/reconnect_pin.py build/flow/results/ihp-sg13g2/som_chip/base/6_final.def 'u_core.arith_phase$_DFF_PN0_' SCE u_core.u_channelizer.u_hist0.u_macro_1 L_LO"
command = "tools/checks/scan_shift.sh --def build/flow/results/ihp-sg13g2/som_chip/base/6_final.def"
says = ", expected "
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.def"]

# the output port's frame byte counter without reset, in the RTL and in the netlist
[[fault]]
patch = "tests/faults/four_state_unreset_frame_counter.patch"
command = "make check-four-state"
says = "samples had an unknown control output"

[[fault]]
name = "netlist_frame_counter_unreset"
build = "python3 tests/faults/unreset_flops.py build/synth/som_chip.v 'u_core.u_output.frame_left*'"
command = "tools/checks/four_state.sh --netlist build/synth/som_chip.v"
says = "samples had an unknown control output"
needs = ["build/synth/som_chip.v"]

# The merged layout lacks the seal ring. The fill runs on one tile at the core's corner, because the whole die
# takes 9 minutes of one core.
[[fault]]
name = "merged_layout_without_seal_ring"
build = "TMPDIR=$(mktemp -d) klayout -zz -r tests/faults/drop_cell.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_final.gds -rd cell=sealring_top"
command = "mkdir -p build/faults_fill && PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout TMPDIR=$(mktemp -d) klayout -n sg13g2 -zz -r flow/metal_fill.py -rd input=build/flow/results/ihp-sg13g2/som_chip/base/6_final.gds -rd output=build/faults_fill/6_filled.gds -rd threads=1 -rd window='378 378 756 756'"
says = "no seal ring (EdgeSeal 39/0) in the layout"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.gds"]

# a Metal1 no-fill marker over the whole tile
[[fault]]
name = "metal1_fill_blocked"
build = "TMPDIR=$(mktemp -d) klayout -zz -r tests/faults/add_box.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_final.gds -rd layer=8/23 -rd box='378 378 756 756'"
command = "mkdir -p build/faults_fill && PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout TMPDIR=$(mktemp -d) klayout -n sg13g2 -zz -r flow/metal_fill.py -rd input=build/flow/results/ihp-sg13g2/som_chip/base/6_final.gds -rd output=build/faults_fill/6_filled.gds -rd threads=1 -rd window='378 378 756 756'"
says = "no Metal1 fill placed"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.gds"]

# a 2 um TopMetal2 line 2 um inside the core ring's inner south line over 100 um, which rule TM2.bR forbids
[[fault]]
name = "topmetal2_line_beside_ring"
build = "TMPDIR=$(mktemp -d) klayout -zz -r tests/faults/add_box.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds -rd layer=134/0 -rd box='600 352.32 700 354.32'"
command = "klayout -b -r scripts/topmetal2_wide_space.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds"
says = "topmetal2 wide space: FAIL 1 of TM2.bR"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds"]

# the seal ring step with KLayout pointed above the kit's setup
[[fault]]
patch = "tests/faults/seal_ring_without_kit.patch"
command = "tests/faults/seal_ring.sh"
says = "the SG13_dev cell library is not loaded"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_final.def"]

# a clear of frame_started that also drops the frame header of its own cycle
[[fault]]
patch = "tests/faults/frame_started_clear_wins.patch"
fails = "bench"

# The metal-change stage compares a rebuilt start with its release's record and a patched GDS with the start.
# Both comparisons are tried here on the tree's own layout, against a record or a copy taken from it before one
# shape is moved by 0.5 um. The command takes that reference itself where the build step has not, so that it
# passes on a clean copy.
[[fault]]
name = "layout_differs_from_record"
build = "mkdir -p build/faults_record && python3 scripts/layer_digest.py build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds --def build/flow/results/ihp-sg13g2/som_chip/base/6_final.def --all-layers --source 'the layout of this build' --output build/faults_record/layout.digest && TMPDIR=$(mktemp -d) klayout -b -r tests/faults/move_shape.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds -rd layer=10/0 -rd dx=0.5"
command = "mkdir -p build/faults_record && { test -s build/faults_record/layout.digest || python3 scripts/layer_digest.py build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds --def build/flow/results/ihp-sg13g2/som_chip/base/6_final.def --all-layers --source 'the layout of this build' --output build/faults_record/layout.digest; } && python3 scripts/layer_digest.py build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds --def build/flow/results/ihp-sg13g2/som_chip/base/6_final.def --check build/faults_record/layout.digest"
says = "layer digest: FAIL Metal2"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds", "build/flow/results/ihp-sg13g2/som_chip/base/6_final.def"]

[[fault]]
name = "activ_shape_moved"
build = "mkdir -p build/faults_xor && cp build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds build/faults_xor/reference.gds && TMPDIR=$(mktemp -d) klayout -b -r tests/faults/move_shape.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds -rd layer=1/0 -rd dx=0.5"
command = "mkdir -p build/faults_xor && { test -s build/faults_xor/reference.gds || cp build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds build/faults_xor/reference.gds; } && TMPDIR=$(mktemp -d) klayout -b -r scripts/base_layer_xor.py -rd gds=build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds -rd reference=build/faults_xor/reference.gds -rd threads=4"
says = "base layers: FAIL Activ"
needs = ["build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds"]
