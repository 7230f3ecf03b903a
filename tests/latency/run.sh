#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: $0 BUILD_DIR [--bound CYCLES] [--lanes 'COUNT ...']" >&2
  exit 2
}

[ $# -ge 1 ] || usage
build=$1
shift
bound=44
lane_counts="2 1"
while [ $# -gt 0 ]; do
  case $1 in
    --bound) [ $# -ge 2 ] || usage; bound=$2; shift 2 ;;
    --lanes) [ $# -ge 2 ] || usage; lane_counts=$2; shift 2 ;;
    *) usage ;;
  esac
done

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)

# stimulus from the reference model
python3 "$root/tests/latency/stimulus.py" --out "$build/stimulus" || { echo "FAIL stimulus"; exit 1; }

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL no RTL files in design.json"; exit 1; }
models=("$root"/tb/models/*.sv)
package_line='^\s*localparam int LANES = [0-9]+;'
committed=$(grep -Eo "$package_line" "$root/rtl/mdet_pkg.sv" | grep -Eo '[0-9]+')
[ -n "$committed" ] || { echo "FAIL no LANES parameter in the package"; exit 1; }

status=0
summary=()
for lanes in $lane_counts; do
  work=$build/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # a lane count other than the committed one compiles a copy of the package
  package=$root/rtl/mdet_pkg.sv
  if [ "$lanes" != "$committed" ]; then
    package=$work/mdet_pkg.sv
    sed -E "s/($package_line)/  localparam int LANES = $lanes;/" "$root/rtl/mdet_pkg.sv" > "$package"
    changed=$(diff "$root/rtl/mdet_pkg.sv" "$package" | grep -c '^>')
    if [ "$changed" != 1 ] || ! grep -Eq "^\s*localparam int LANES = $lanes;" "$package"; then
      echo "FAIL LANES=$lanes: package copy not made"
      status=1
      summary+=("LANES=$lanes: FAIL")
      continue
    fi
  fi

  sources=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/mdet_pkg.sv ]; then
      sources+=("$package")
    else
      sources+=("$root/$file")
    fi
  done
  sources+=("${models[@]}" "$root/tests/latency/latency_tb.sv")

  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module mdet_latency_tb \
      -Mdir "$work/obj" -o latency_sim "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL LANES=$lanes: build failed, see $work/build.log"
    status=1
    summary+=("LANES=$lanes: FAIL")
    continue
  fi

  "$work/obj/latency_sim" +stimulus="$build/stimulus" +bound="$bound" > "$work/run.log" 2>&1
  result=$?
  grep -E '^FAIL pair' "$work/run.log" | head -5
  grep -E '^(FAIL [^p]|latency|PASS)|not measured' "$work/run.log"
  if [ $result -ne 0 ] || ! grep -q '^PASS latency' "$work/run.log"; then
    echo "FAIL LANES=$lanes: exit $result, see $work/run.log"
    status=1
    summary+=("LANES=$lanes: FAIL")
  else
    summary+=("LANES=$lanes: $(grep -Eo 'max [0-9]+ cycles, bound [0-9]+' "$work/run.log" | head -1)")
  fi
done

[ ${#summary[@]} -gt 0 ] || { echo "FAIL latency: no lane count given"; exit 1; }
echo "latency from symbol SRAM read to LLR SRAM write:"
printf '  %s\n' "${summary[@]}"
if [ $status -ne 0 ]; then
  echo "FAIL latency"
  exit 1
fi
echo "PASS latency"
