#!/bin/sh
# ----------------------------------------------------------------------
# run_datapath.sh   build and run the datapath loopback testbench
# ----------------------------------------------------------------------
# Usage: tests/unit/run_datapath.sh N [plusargs...]

set -e
cd "$(dirname "$0")/../.."

channels=${1:-5}
shift || true

obj=build/unit-datapath/n$channels
mkdir -p "$obj"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 2 \
  --top-module irlc_datapath_tb -GN="$channels" -Mdir "$obj" \
  rtl/irlc_pkg.sv rtl/irlc_sync.sv macros/fakeregfile_128x64.sv rtl/irlc_hold_buffer.sv \
  rtl/irlc_ob_slice.sv rtl/irlc_tx_lane.sv rtl/irlc_rx_lane.sv rtl/irlc_elastic_ctrl.sv \
  rtl/irlc_ib_slice.sv tests/unit/irlc_datapath_tb.sv > "$obj/build.log" 2>&1 \
  || { grep -E "%Error" "$obj/build.log" | head -20; exit 1; }

"$obj/Virlc_datapath_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" "$@"
