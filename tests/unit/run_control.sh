#!/bin/sh
# ----------------------------------------------------------------------
# run_control.sh   build and run the register or monitor testbench
# ----------------------------------------------------------------------
# Usage: tests/unit/run_control.sh registers [plusargs...]
#        tests/unit/run_control.sh monitor N [plusargs...]
# The register bench takes +core_half=PS to slow the core clock.

set -e
cd "$(dirname "$0")/../.."

bench=$1
shift

case $bench in
  registers)
    top=irlc_apb_regs_tb
    obj=build/unit-registers
    parameters=
    sources="rtl/irlc_apb_bridge.sv rtl/irlc_apb_regs.sv"
    ;;
  monitor)
    channels=${1:-8}
    shift || true
    top=irlc_monitor_tb
    obj=build/unit-monitor/n$channels
    parameters="-GN=$channels"
    sources=rtl/irlc_monitor.sv
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

mkdir -p "$obj"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module $top $parameters -Mdir "$obj" \
  rtl/irlc_pkg.sv rtl/irlc_sync.sv $sources tests/unit/$top.sv > "$obj/build.log" 2>&1 \
  || { grep -E "%Error" "$obj/build.log" | head -20; exit 1; }

"$obj/V$top" +seed="${SEED:-1}" "$@" > "$obj/run.log" 2>&1 || true
grep -E "^(PASS|FAIL)|%Error" "$obj/run.log" | head -20
grep -q "^PASS" "$obj/run.log"
