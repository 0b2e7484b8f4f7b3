#!/usr/bin/env bash
# Lint of the test logic and its two unit benches in Verilator.
set -u -o pipefail

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
OUT="${OUT:-build/rtl_test/unit}"
JOBS="${JOBS:-2}"
mkdir -p "$OUT"

passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $1"
  else
    failed=$((failed + 1))
    echo "FAIL: $1"
  fi
}

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
for model in RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
             RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$SRAM/$model" ]; then
    echo "FAIL: SRAM model $SRAM/$model not found"
    exit 1
  fi
done

# LINT
# The kit's SRAM models are read for their ports only. The common package
# holds constants for the other units.
cat > "$OUT/lint.vlt" << VLT
\`verilator_config
lint_off -file "$SRAM/*"
lint_off -rule UNUSEDPARAM -file "*eq_pkg.sv"
VLT
for top in eq_test_ctrl eq_sram_coef eq_sram_delay eq_sram_cal; do
  verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" "$OUT/lint.vlt" \
    rtl/common/eq_pkg.sv rtl/common/eq_sync.sv rtl/top/eq_sync_bus.sv rtl/test/*.sv \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$OUT/lint_$top.log" 2>&1
  result "lint $top" $?
done

# BENCHES
# A bench passes when it builds, ends with no failed check and says so.
bench() {
  local top="$1"
  shift
  rm -rf "$OUT/$top"
  if ! verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$OUT/$top" "$@" > "$OUT/$top.build.log" 2>&1; then
    result "$top build" 1
    return
  fi
  timeout 600 "$OUT/$top/V$top" > "$OUT/$top.log" 2>&1
  local status=$?
  grep -E "^FAIL|passed, [0-9]+ failed" "$OUT/$top.log"
  if [ "$status" -eq 0 ] && grep -Eq "^[0-9]+ passed, 0 failed" "$OUT/$top.log"; then
    result "$top" 0
  else
    result "$top" 1
  fi
}

bench tb_sram_collar -f tests/unit/test/collar.f \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
bench tb_tap -f tests/unit/test/tap.f

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
