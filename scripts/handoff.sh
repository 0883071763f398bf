#!/usr/bin/env bash
# Hand-off views for chip integration, copied and checked from the final databases of both levels
# Usage: scripts/handoff.sh lane|top|constraints|crossings|manifest OUT_DIR
set -uo pipefail

part="${1:-}"
out="${2:-}"
root="$(cd "$(dirname "$0")/.." && pwd)"
lane_final="${LANE_FINAL:-$root/build/lane/final}"
lane_abstract="${LANE_ABSTRACT:-$root/build/lane/abstract}"
top_final="${TOP_FINAL:-$root/build/top/final}"
# The scan stage orders the lane's chains. The top's chains 17 and 18 are split at placement, so the
# placement's report is the one that describes the top's database.
lane_scan="${LANE_SCAN_REPORT:-$lane_final/../scan/scan_chains.txt}"
top_scan="${TOP_SCAN_REPORT:-$top_final/../place/scan_chains.txt}"
work="${HANDOFF_WORK:-$root/build/handoff_work}"
threads="${THREADS:-1}"
python_klayout="${PYTHON_EXE:-python3}"

fail() {
  echo "FAIL handoff $part: $*"
  exit 1
}

if [ -z "$out" ]; then
  echo "FAIL handoff: usage scripts/handoff.sh lane|top|constraints|crossings|manifest OUT_DIR"
  exit 1
fi
mkdir -p "$out" "$work/parts" || fail "can't create $out or $work"
out="$(cd "$out" && pwd)"

# Every missing or empty input is named before anything is copied.
require() {
  local missing=0 file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL handoff $part: missing $file"
      missing=1
    fi
  done
  [ "$missing" = 0 ] || exit 1
}

# SDC files of every mode, as the level's sign-off configuration names them
mode_sdcs() {
  python3 - "$root" "$root/signoff/$1.toml" <<'EOF'
import os, sys, tomllib
root, config = sys.argv[1], sys.argv[2]
try:
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL handoff: can't read {config}: {error}")
if not modes:
    sys.exit(f"FAIL handoff: {config} names no mode")
for mode in modes:
    if not mode.get("sdc"):
        sys.exit(f"FAIL handoff: mode {mode.get('name')} of {config} names no SDC")
    for sdc in mode["sdc"]:
        print(os.path.join(root, sdc))
EOF
}

# A part records its files once all of them are in place, so that the manifest never lists a half-built part.
finish() {
  (cd "$out" && find "$@" -type f | sort) > "$work/parts/$part.list" || fail "can't list $*"
  echo "PASS handoff $part: $(wc -l < "$work/parts/$part.list") files in $out"
}

# Copies one file into a folder and refuses a copy of another size, which a file still being written would give.
copy() {
  cp "$1" "$2/" || fail "can't copy $1"
  [ "$(stat -c %s "$1")" = "$(stat -c %s "$2/$(basename "$1")")" ] || fail "$1 changed while it was copied"
}

rm -f "$work/parts/$part.list"

case "$part" in
  lane)
    sdcs=$(mode_sdcs r2m_lane) || fail "no constraint sets"
    lane_libs=("$lane_abstract"/r2m_lane_ss.lib "$lane_abstract"/r2m_lane_tt.lib "$lane_abstract"/r2m_lane_ff.lib)
    require "$lane_final/.stamp" "$lane_abstract/.stamp" "$lane_final/r2m_lane.odb" "$lane_final/r2m_lane.gds" \
      "$lane_final/r2m_lane.v" "$lane_final/r2m_lane.spef" "$lane_abstract/r2m_lane.lef" "${lane_libs[@]}" $sdcs \
      "$lane_scan"

    # The abstract must come from this final database, not an earlier one.
    if [ "$lane_final/r2m_lane.odb" -nt "$lane_abstract/.stamp" ]; then
      fail "$lane_abstract is older than $lane_final/r2m_lane.odb; rebuild it with make -f mk/lane.mk lane-abstract"
    fi
    "$python_klayout" "$root/scripts/handoff_gds.py" "$lane_final/r2m_lane.gds" r2m_lane || fail "GDS check"

    rm -rf "$out/r2m_lane"
    mkdir -p "$out/r2m_lane"
    for file in "$lane_final"/r2m_lane.{odb,gds,v,spef} "$lane_abstract/r2m_lane.lef" "${lane_libs[@]}" $sdcs; do
      copy "$file" "$out/r2m_lane"
    done
    cp "$lane_scan" "$out/r2m_lane/r2m_lane_scan_chains.txt" || fail "can't copy $lane_scan"
    finish r2m_lane
    ;;

  top)
    sdcs=$(mode_sdcs r2m_top) || fail "no constraint sets"
    require "$top_final/.stamp" "$top_final/r2m_top.odb" "$top_final/r2m_top.gds" "$top_final/r2m_top.v" \
      "$top_final/r2m_top.spef" "$lane_final/r2m_lane.gds" $sdcs "$top_scan"

    # The final stage's stream-out merges the lane's GDS. We check that the lane cell in it is the lane's
    # current layout and that only the SRAMs are empty.
    "$python_klayout" "$root/scripts/handoff_gds.py" "$top_final/r2m_top.gds" r2m_top \
      --merged "r2m_lane=$lane_final/r2m_lane.gds" --instances r2m_lane=8 --empty '^fakeram7_64x256$' \
      || fail "GDS check"

    rm -rf "$out/r2m_top"
    mkdir -p "$out/r2m_top"
    for file in "$top_final"/r2m_top.{odb,gds,v,spef} $sdcs; do
      copy "$file" "$out/r2m_top"
    done
    cp "$top_scan" "$out/r2m_top/r2m_top_scan_chains.txt" || fail "can't copy $top_scan"
    finish r2m_top
    ;;

  constraints)
    lane_sdcs=$(mode_sdcs r2m_lane) || fail "no constraint sets"
    top_sdcs=$(mode_sdcs r2m_top) || fail "no constraint sets"
    require $lane_sdcs $top_sdcs
    rm -rf "$out/constraints"
    mkdir -p "$out/constraints"
    for file in $lane_sdcs $top_sdcs; do
      copy "$file" "$out/constraints"
    done
    (cd "$root" && python3 scripts/handoff_exceptions.py "$out/constraints/exceptions.csv" \
      signoff/r2m_lane.toml signoff/r2m_top.toml) || fail "exception list"
    finish constraints
    ;;

  crossings)
    inputs=("$lane_final/r2m_lane.v" "$lane_final/r2m_lane.spef" "$top_final/r2m_top.v" "$top_final/r2m_top.spef")
    sdcs=$(mode_sdcs r2m_top) || fail "no constraint sets"
    require "${inputs[@]}" $sdcs
    modes=$(for sdc in $sdcs; do basename "$sdc" .sdc; done | sed 's/^r2m_top_//' | tr '\n' ' ')

    # The flat sessions run again only when a netlist, a SPEF, a constraint set or a script has changed.
    flat="$work/flat"
    mkdir -p "$flat"
    python3 "$root/flow/common/stage_hash.py" "$flat/.stamp" \
      --in "${inputs[@]}" $sdcs "$root"/scripts/{hierarchy_flat.sh,flat_session.tcl,flat_timing.tcl,clock_tree_hierarchy.tcl,crossings_flat.tcl} \
      --value="$modes" --out $(for mode in $modes; do echo "$flat/crossings_$mode.csv"; done) \
      -- env LANE_NETLIST="${inputs[0]}" LANE_SPEF="${inputs[1]}" TOP_NETLIST="${inputs[2]}" TOP_SPEF="${inputs[3]}" \
         MODES="$modes" THREADS="$threads" "$root/scripts/handoff.sh" flat "$flat" \
      || fail "flat sessions, see $flat"

    rm -rf "$out/crossings"
    mkdir -p "$out/crossings"
    run="commit $(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)"
    [ -z "$(git -C "$root" status --porcelain 2>/dev/null)" ] || run="$run with uncommitted changes"
    run="$run; lane $(sha256sum "${inputs[0]}" | cut -c1-12), top $(sha256sum "${inputs[2]}" | cut -c1-12)"
    run="$run (sha256 of the final netlists); flat sessions of $(date -u -r "$flat/.stamp" '+%Y-%m-%d %H:%M UTC')"
    for mode in $modes; do
      python3 "$root/scripts/handoff_crossings.py" "$mode" "$flat" "$out/crossings" "$run" || fail "crossing list of $mode"
    done
    finish crossings
    ;;

  flat)
    # Called by the crossings part. The sessions must all end; slack is judged by the hierarchy checks.
    "$root/scripts/hierarchy_flat.sh" "$out" > "$out/hierarchy_flat.log" 2>&1
    echo "hierarchy_flat.sh: exit status $?, log $out/hierarchy_flat.log"
    status=0
    for mode in ${MODES}; do
      for corner in ${CORNERS:-SS FF}; do
        log="$out/session_${mode}_$corner.log"
        if ! grep -q -E "^flat-session: ($mode $corner passed|[0-9]+ failures in $mode $corner)\$" "$log" 2>/dev/null; then
          echo "FAIL handoff flat: the $mode $corner session did not end, see $log"
          status=1
        fi
      done
    done
    exit $status
    ;;

  manifest)
    rm -f "$out/manifest.csv"
    for needed in lane top constraints crossings; do
      [ -s "$work/parts/$needed.list" ] || fail "part $needed is not built ($work/parts/$needed.list is missing)"
    done
    manifest="$work/manifest.csv"
    {
      echo "# generated by scripts/handoff.sh manifest from $out, commit $(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)"
      echo "file,bytes,sha256"
      cat "$work"/parts/{lane,top,constraints,crossings}.list | while read -r file; do
        [ -f "$out/$file" ] || { echo "FAIL handoff manifest: $out/$file is gone" >&2; exit 1; }
        echo "$file,$(stat -c %s "$out/$file"),$(sha256sum "$out/$file" | cut -d' ' -f1)"
      done
    } > "$manifest" || fail "can't write the manifest"
    mv "$manifest" "$out/manifest.csv"
    echo "PASS handoff manifest: $(($(wc -l < "$out/manifest.csv") - 2)) files in $out/manifest.csv"
    ;;

  *)
    fail "unknown part (lane, top, constraints, crossings, manifest)"
    ;;
esac
