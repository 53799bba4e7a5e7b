#!/usr/bin/env bash
# Whole sign-off of both levels and the project's own checks on the final databases
#
# Runs every step even after a failure, prints one line a step and exits 1 if
# any step failed or could not run. Logs go to build/signoff_all/.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}
out=build/signoff_all
mkdir -p "$out"
tile=build/flow/iqc_tile/results/asap7/iqc_tile/base
top=build/flow/iqc_top/results/asap7/iqc_top/base
summary=$out/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    printf '%-24s PASS  %5ds\n' "$name" $((SECONDS - start)) | tee -a "$summary"
  else
    printf '%-24s FAIL  %5ds  (%s)\n' "$name" $((SECONDS - start)) "$out/$name.log" | tee -a "$summary"
    failed=1
  fi
}

# signoff's verdict is its last line; only SIGNOFF PASS passes here
signoff_level() {
  signoff run "signoff/$1.toml" -j "$jobs" --out "build/signoff/$1" | tee "$out/verdict_$1.txt"
  tail -n 1 "$out/verdict_$1.txt" | grep -q '^SIGNOFF PASS'
}

step signoff_iqc_tile signoff_level iqc_tile
step signoff_iqc_top signoff_level iqc_top

# own checks
step floorplan_iqc_tile env LEVEL=iqc_tile ODB=$tile/6_final.odb CONFIG=flow/iqc_tile/config.mk \
  openroad -exit -no_init scripts/check_floorplan.tcl
step floorplan_iqc_top env LEVEL=iqc_top ODB=$top/6_final.odb CONFIG=flow/iqc_top/config.mk \
  openroad -exit -no_init scripts/check_floorplan.tcl
step chains_iqc_tile env CHAIN_ODB=$tile/6_final.odb openroad -exit -no_init scripts/check_chains.tcl
step chains_iqc_top env CHAIN_ODB=$top/6_final.odb openroad -exit -no_init scripts/check_chains.tcl
step reset_x scripts/check_reset_x.sh "$out/reset_x"
step taps5 python3 scripts/check_taps5.py "$out/taps5" --jobs "$jobs"
step scan_shift_iqc_tile make --no-print-directory scan-shift-tile
step scan_shift_iqc_top make --no-print-directory scan-shift-top
step scan_shift_fails make --no-print-directory scan-shift-tile-fails
step flat_timing make --no-print-directory flat-timing
step flat_timing_fails make --no-print-directory flat-timing-fails
step chains_fail make --no-print-directory tile-chain-check-fails CHAIN_STAGE=6_final
step floorplan_fails make --no-print-directory check-floorplan-fails
step floorplan_fails_top make --no-print-directory check-floorplan-fails-top
step ir_iqc_top make --no-print-directory check-ir
step ir_fails make --no-print-directory check-ir-fails

echo
cat "$summary"
exit $failed
