#!/bin/sh
# ----------------------------------------------------------------------
# run.sh   build and run one datapath unit testbench
# ----------------------------------------------------------------------
# Usage: tests/unit/run.sh datapath N [plusargs...]
#        tests/unit/run.sh rx_decode [plusargs...]

set -e
cd "$(dirname "$0")/../.."

bench=$1
shift

case $bench in
  datapath)
    channels=${1:-5}
    shift || true
    top=irlc_datapath_tb
    obj=build/unit-datapath/n$channels
    parameters="-GN=$channels"
    ;;
  rx_decode)
    top=irlc_rx_decode_tb
    obj=build/unit-rx-decode
    parameters=
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

mkdir -p "$obj"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 2 \
  --top-module $top $parameters -Mdir "$obj" \
  rtl/irlc_pkg.sv rtl/irlc_sync.sv macros/fakeregfile_128x64.sv rtl/irlc_port_gate.sv rtl/irlc_hold_buffer.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  rtl/irlc_ob_slice.sv rtl/irlc_tx_lane.sv rtl/irlc_rx_lane.sv rtl/irlc_elastic_ctrl.sv \
  rtl/irlc_ib_slice.sv tests/unit/$top.sv > "$obj/build.log" 2>&1 \
  || { grep -E "%Error" "$obj/build.log" | head -20; exit 1; }

"$obj/V$top" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" "$@"
