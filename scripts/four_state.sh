#!/usr/bin/env bash
# Four-state simulation of r2m_top's RTL in Icarus: no control output may be X or Z after power-on reset.
# Usage: scripts/four_state.sh OUT_DIR [EXTRA_ROOT.sv]
set -euo pipefail

out_dir="$1"
extra="${2:-}"
root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cells="$flow_home/platforms/asap7/verilog/stdcell"
mkdir -p "$out_dir"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
      "$root/designs/r2m_top.json")

# Kit cells as library files
# The RTL instantiates ICGx1 and the crossbar's AO21x1 and AND2x2, and only those are elaborated.
sources=(-l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
         -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
         "$root/model/fakeram7_64x256.sv")
for file in $rtl; do
  sources+=("$root/$file")
done
sources+=("$root/tests/cases/r2m_four_state.sv")
roots=(-s r2m_four_state)
if [ -n "$extra" ]; then
  sources+=("$extra")
  roots+=(-s "$(basename "$extra" .sv)")
fi

# Build and run
iverilog -g2012 -gsupported-assertions -o "$out_dir/four_state.vvp" "${roots[@]}" "${sources[@]}" \
  > "$out_dir/build.log" 2>&1 || { tail -20 "$out_dir/build.log"; echo "FAIL four-state (build)"; exit 1; }
vvp -n "$out_dir/four_state.vvp" > "$out_dir/run.log" 2>&1 || true
grep -E "^(unknown|core out|checked)" "$out_dir/run.log" || true

if grep -q "^PASS four-state" "$out_dir/run.log"; then
  echo "PASS four-state"
else
  grep -m1 "^FAIL" "$out_dir/run.log" || { tail -20 "$out_dir/run.log"; echo "FAIL four-state (no verdict)"; }
  exit 1
fi
