#!/bin/sh
# Lane tile smoke test in Verilator
# The exit status is the verdict, since a failed assertion stops the run.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
work=${TILE_SMOKE_DIR:-$root/build/tile-rtl/smoke}

# Build the simulation
echo "tile smoke: building in $work"
mkdir -p "$work"
verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_smoke_tb -I"$root/tb" -F "$root/tests/unit/tile_smoke.f" \
  -Mdir "$work" -o tile_smoke >"$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "tile smoke: FAIL, build error"
  exit 1
}

# Run it
echo "tile smoke: running seed $seed"
"$work/tile_smoke" +seed="$seed"
