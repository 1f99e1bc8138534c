#!/bin/sh
# ----------------------------------------------------------------------
# run_throttle_pair.sh   build and run the back-to-back throttle testbench
# ----------------------------------------------------------------------
# Usage: tests/unit/run_throttle_pair.sh N [plusargs...]

set -e
cd "$(dirname "$0")/../.."

channels=${1:-8}
shift || true

obj=build/unit-throttle/n$channels
mkdir -p "$obj"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 2 \
  --top-module throttle_pair_tb -GN="$channels" -Mdir "$obj" \
  rtl/irlc_pkg.sv rtl/irlc_sideband.sv rtl/irlc_throttle.sv \
  tests/unit/throttle_side.sv tests/unit/throttle_pair_tb.sv > "$obj/build.log" 2>&1 \
  || { grep -E "%Error" "$obj/build.log" | head -20; exit 1; }

"$obj/Vthrottle_pair_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" "$@"
