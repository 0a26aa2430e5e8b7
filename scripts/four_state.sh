#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus four-state run of olt_top after reset
# ============================================================================

# four_state.sh rtl|netlist OUT [RTL_DIR]
set -euo pipefail

level=$1
out=$2
rtl=${3:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram_macro=$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
kit=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram_core" "$sram_macro")

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

mapfile -t design < <(python3 -c "
import json
for name in json.load(open('designs/olt_top.json'))['files']:
    print(name)")

rm -rf "$out/rtl"
cp -r "$rtl" "$out/rtl"
design=("${design[@]/#rtl\//$out/rtl/}")

case $level in
  rtl)
    sources=("${design[@]}")
    defines=(-DFOUR_STATE_RTL)
    ;;
  netlist)
    # The top's synthesized netlist with the partition as RTL, read from a
    # copy because the flow may rewrite it during the run
    netlist=build/flow/olt_top/results/ihp-sg13g2/olt_top/base/1_2_yosys.v
    test -f "$netlist"
    cp "$netlist" "$out/olt_top_synth.v"
    sources=()
    for file in "${design[@]}"; do
      case $(basename "$file") in
        olt_pkg.sv|olt_corr_pkg.sv|olt_clock_gate.sv|olt_gated_register.sv|olt_code_step.sv|olt_code_gen.sv|olt_channel.sv|olt_engine.sv|olt_corr.sv)
          sources+=("$file") ;;
      esac
    done
    sources+=("$out/olt_top_synth.v")
    defines=()
    ;;
  *)
    echo "four_state: level must be rtl or netlist" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

start=$SECONDS
iverilog -g2012 -gno-assertions -DFUNCTIONAL "${defines[@]}" -s four_state_tb -o "$out/four_state.vvp" \
  tests/four_state_tb.sv "${sources[@]}" "${kit[@]}" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "four_state: $level does not compile"
  exit 1
}
compiled=$SECONDS

vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
echo "four_state: $level, iverilog $((compiled - start)) s, vvp $((SECONDS - compiled)) s"
grep -q "^FOUR STATE PASS" "$out/sim.log"
