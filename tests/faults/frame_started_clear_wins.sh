#!/usr/bin/env bash
# a clear of STATUS.frame_started that also drops a frame header of its own cycle, in the copy of release 1.2
set -euo pipefail
cd "$(dirname "$0")/../.."

regs=build/frame_irq/src/rtl/control_regs.sv
sed -i 's/frame_started <= (frame_started && !(write_status && access_wdata\[7\])) || frame_header;/frame_started <= (frame_started || frame_header) \&\& !(write_status \&\& access_wdata[7]);/' $regs
grep -qF 'frame_started <= (frame_started || frame_header) && !(write_status && access_wdata[7]);' $regs
