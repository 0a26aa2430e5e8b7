#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, every corner and mode
# ============================================================================

# Exit 0 when every item passes, 1 when one misses, 2 when a session could
# not run, and 3 for a development run on estimated top parasitics.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${OLT_FLAT_OUT:-build/flat}
corners=${OLT_FLAT_CORNERS:-slow fast}
modes=${OLT_FLAT_MODES:-func shift}
threads=${OLT_FLAT_THREADS:-3}
targets=${OLT_TARGETS:-}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Sign-off exports each level's netlist from the layout that it extracts,
# so its netlist and SPEF name the same cells, antenna diodes included.
top_signoff=${OLT_TOP_SIGNOFF:-build/signoff/olt_top}
corr_signoff=${OLT_CORR_SIGNOFF:-build/signoff/olt_corr}
top_netlist=${OLT_TOP_NETLIST:-$top_signoff/layout/final.v}
corr_netlist=${OLT_CORR_NETLIST:-$corr_signoff/layout/final.v}
top_parasitics=${OLT_TOP_PARASITICS:-$top_signoff/parasitics}
corr_parasitics=${OLT_CORR_PARASITICS:-$corr_signoff/parasitics}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL  inputs  FLOW_HOME is not set"
  exit 2
fi
kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=build/flow/kit/RM_IHPSG13_1P_256x64_c2_bm_bist

declare -A extraction=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A cells=([slow]=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib [fast]=$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib)
declare -A memory=([slow]=${sram}_slow_1p08V_125C.lib [fast]=${sram}_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------------
# Development stand-in for the top
# ----------------------------------------------------------------------------

# OLT_ESTIMATE_FROM names a placed top database. Its netlist and estimated
# parasitics then stand in for the routed top, and no run can pass.
placed=${OLT_ESTIMATE_FROM:-}
unset OLT_ESTIMATE_FROM
estimate=0
if [ -n "$placed" ]; then
  estimate=1
  mkdir -p "$out/estimate"
  top_netlist=$out/estimate/olt_top.v
  OLT_ESTIMATE_FROM=$placed OLT_CELL_LIB=${cells[slow]} OLT_SRAM_LIB=${memory[slow]} \
    OLT_TOP_NETLIST=$top_netlist OLT_TOP_SPEF=$out/estimate/olt_top.spef \
    openroad -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$out/estimate/estimate.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL  estimate  see $out/estimate/estimate.log"
    exit 2
  fi
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

status=0
worse() {
  case "$status:$1" in
    2:*|*:0) ;;
    *:2) status=2 ;;
    3:*) ;;
    *:3) status=3 ;;
    *) status=$1 ;;
  esac
}

for corner in $corners; do
  mkdir -p "$out/$corner"
  : > "$out/$corner/summary.txt"
  top_spef=$top_parasitics/${extraction[$corner]}.spef
  [ $estimate -eq 1 ] && top_spef=$out/estimate/olt_top.spef

  for mode in $modes; do
    session=$out/$corner/$mode
    mkdir -p "$session"
    rm -f "$session/summary.txt"
    start=$(date +%s)
    OLT_CORNER=$corner OLT_MODE=$mode OLT_OUT=$session OLT_ROOT=$root OLT_ESTIMATE=$estimate \
      OLT_CELL_LIB=${cells[$corner]} OLT_SRAM_LIB=${memory[$corner]} OLT_TARGETS=$targets \
      OLT_TOP_NETLIST=$top_netlist OLT_CORR_NETLIST=$corr_netlist \
      OLT_TOP_SPEF=$top_spef OLT_CORR_SPEF=$corr_parasitics/${extraction[$corner]}.spef \
      openroad -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$session/flat_timing.log" 2>&1
    code=$?

    # A session that stopped without its result line could not run
    if ! tail -n 1 "$session/summary.txt" 2>/dev/null | grep -q '^RESULT'; then
      [ $estimate -eq 1 ] && mark="ESTIMATE " || mark=""
      echo "${mark}FAIL  session                   $corner $mode stopped with exit $code, see $session/flat_timing.log" >> "$session/summary.txt"
      code=2
    fi
    echo "flat_timing.sh: $corner $mode exit $code after $(( $(date +%s) - start )) s"
    cat "$session/summary.txt" >> "$out/$corner/summary.txt"
    worse $code
  done

  grep -E '^(ESTIMATE )?(PASS|FAIL)|^RESULT' "$out/$corner/summary.txt"
done

exit $status
