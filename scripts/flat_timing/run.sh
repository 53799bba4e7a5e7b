#!/usr/bin/env bash
# Flat timing of iqc_top with its tiles expanded, one sta session a mode and corner

set -u -o pipefail
cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}"
export FLOW_HOME
tile_results=build/flow/iqc_tile/results/asap7/iqc_tile/base
top_results=build/flow/iqc_top/results/asap7/iqc_top/base
out=${FLAT_OUT:-build/flat_timing/final}
sessions=${FLAT_SESSIONS:-func:SS shift:SS func:FF shift:FF func:TT}
threads=${FLAT_THREADS:-4}
limit=${FLAT_TIMEOUT:-900}

export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-$tile_results/6_final.v}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:-$tile_results/6_final.spef}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/6_final.spef}
export FLAT_TOP_ESTIMATED=0
export FLAT_OMIT_SPEF=${FLAT_OMIT_SPEF:-}

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot write $out"

# An earlier stage of the top has no extraction, so its netlist and a
# placement estimate of its parasitics are written from the database.
if [ -n "${FLAT_TOP_ODB:-}" ]; then
  [ -f "$FLAT_TOP_ODB" ] || fail "missing input $FLAT_TOP_ODB"
  tile_lib=${FLAT_TILE_LIB:-build/flow/iqc_tile/views/iqc_tile_slow.lib}
  [ -f "$tile_lib" ] || fail "missing input $tile_lib"
  stage=$(basename "$FLAT_TOP_ODB" .odb)
  export FLAT_TOP_NETLIST=$out/estimate/iqc_top_$stage.v
  export FLAT_TOP_SPEF=$out/estimate/iqc_top_$stage.spef
  export FLAT_TOP_ESTIMATED=1
  echo "estimating the top's parasitics from $FLAT_TOP_ODB"
  ESTIMATE_ODB=$FLAT_TOP_ODB ESTIMATE_TILE_LIB=$tile_lib \
  ESTIMATE_NETLIST=$FLAT_TOP_NETLIST ESTIMATE_SPEF=$FLAT_TOP_SPEF \
    timeout --kill-after=30 "$limit" openroad -exit -no_init -no_splash -threads "$threads" \
    scripts/flat_timing/estimate_top.tcl > "$out/estimate.log" 2>&1 \
    || fail "estimate of $FLAT_TOP_ODB stopped (see $out/estimate.log)"
fi

missing=""
for file in "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_TILE_NETLIST" "$FLAT_TILE_SPEF" \
    constraints/iqc_top_func.sdc constraints/iqc_top_shift.sdc; do
  [ -f "$file" ] || missing="$missing $file"
done
[ -z "$missing" ] || fail "missing input$missing"

field() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); gsub(/[{}]/, ""); print }' "$1"
}

failed=""
rows=""
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  case $corner in
    SS) check=setup ;;
    FF) check=hold ;;
    TT) check=clock ;;
    *) fail "unknown corner $corner in $session" ;;
  esac
  dir=$out/${mode}_$corner
  rm -rf "$dir" && mkdir -p "$dir"
  start=$(date +%s)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECK=$check FLAT_SESSION_DIR=$dir \
    timeout --kill-after=30 "$limit" sta -no_init -no_splash -threads "$threads" -exit \
    scripts/flat_timing/flat_timing.tcl > "$dir/session.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(field "$dir/summary.txt" verdict 2>/dev/null)
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict=FAIL
    reasons="timed out after $limit s"
  elif [ -z "$verdict" ]; then
    verdict=FAIL
    reasons="session stopped with status $status before its verdict: $(grep -m1 '^Error' "$dir/session.log")"
  else
    reasons=$(field "$dir/summary.txt" reasons)
  fi
  [ "$verdict" = PASS ] || failed="$failed $mode/$corner"
  echo "$mode $corner ($check): $verdict in $seconds s${reasons:+, $reasons}"

  if [ "$check" = clock ]; then
    worst="-"; total="-"; violating="-"
  else
    worst=$(field "$dir/summary.txt" ${check}_worst_ps 2>/dev/null)
    total=$(field "$dir/summary.txt" ${check}_total_ps 2>/dev/null)
    violating=$(field "$dir/summary.txt" ${check}_violating 2>/dev/null)
  fi
  unannotated=$(field "$dir/summary.txt" unannotated 2>/dev/null)
  partial=$(field "$dir/summary.txt" partial 2>/dev/null)
  [ -z "$unannotated" ] || unannotated=$(( unannotated + partial ))
  skew=$(field "$dir/summary.txt" tile_skew_ps 2>/dev/null)
  slew=$(field "$dir/summary.txt" clock_slew_ps 2>/dev/null)
  rows="$rows$(printf '%-6s %-6s %-6s %10s %12s %10s %12s %10s %10s %s' "$mode" "$corner" "$check" \
    "${worst:--}" "${total:--}" "${violating:--}" "${unannotated:--}" \
    "${skew:--}" "${slew:--}" "$verdict")\n"
done

echo
if [ "$FLAT_TOP_ESTIMATED" = 1 ]; then
  echo "The top's parasitics are a placement estimate from $FLAT_TOP_ODB."
fi
echo "The SRAMs are timed on their typical view at every corner."
printf '%-6s %-6s %-6s %10s %12s %10s %12s %10s %10s %s\n' mode corner check "worst ps" "total ps" violating unannotated "tile skew" "clk slew" verdict
printf "$rows"
for session in $sessions; do
  clock_file=$out/${session%:*}_${session#*:}/clock.txt
  if [ "${session%:*}" = func ] && [ -f "$clock_file" ]; then
    cat "$clock_file"
  fi
done
echo
if [ -n "$failed" ]; then
  echo "FLAT TIMING FAIL in$failed"
  exit 1
fi
echo "FLAT TIMING PASS"
