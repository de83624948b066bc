#!/usr/bin/env bash
# ============================================================================
# kernel_trial.sh : lane trial synthesis at one kernel width
# ============================================================================

set -euo pipefail

width="${1:?kernel width}"
out="${2:-build/kernel_trial}"
stdlib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sramlib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
mkdir -p "$out"

# Files of the lane, package first
files="rtl/common/dru_pkg.sv rtl/common/sram_512x64.sv rtl/common/clock_gate.sv rtl/common/reset_retime.sv rtl/lane/*.sv"

TMPDIR=/tmp yosys -q -l "$out/k$width.log" -p "
  read_liberty -lib $stdlib
  read_liberty -lib $sramlib
  read_slang $files --top dru_lane -G KERNEL_WIDTH=$width
  synth -top dru_lane -flatten
  dfflibmap -liberty $stdlib
  abc -liberty $stdlib
  opt_clean
  stat -liberty $stdlib
"

grep -E "cells$" "$out/k$width.log" | tail -1
