#!/bin/sh
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${UNIT_BUILD:-$ROOT/build/rtl_top/unit}
mkdir -p "$OUT"
cd "$ROOT"

GATE="rtl/zrr_clock_gate.sv sim/ICGx2_ASAP7_75t_L.v"
CRC_ARGS=$(python3 tb/unit/crc32c_reference.py) || exit 1
status=0

run() {
  name=$1
  args=$2
  shift 2
  if ! iverilog -g2012 -o "$OUT/$name.vvp" "$@" > "$OUT/$name.iverilog.log" 2>&1; then
    echo "RESULT $name icarus COMPILE FAIL"
    status=1
  else
    vvp -n "$OUT/$name.vvp" $args > "$OUT/$name.icarus.log" 2>&1
    grep -q "RESULT $name PASS" "$OUT/$name.icarus.log" || status=1
    echo "icarus:    $(grep RESULT "$OUT/$name.icarus.log" || echo "RESULT $name NO RESULT")"
  fi
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$OUT/$name.obj" "$@" > "$OUT/$name.verilator.log" 2>&1; then
    echo "RESULT $name verilator COMPILE FAIL"
    status=1
  else
    "$OUT/$name.obj/V$name" $args > "$OUT/$name.vsim.log" 2>&1
    grep -q "RESULT $name PASS" "$OUT/$name.vsim.log" || status=1
    echo "verilator: $(grep RESULT "$OUT/$name.vsim.log" || echo "RESULT $name NO RESULT")"
  fi
}

run zrr_crc32c_tb "$CRC_ARGS" tb/unit/zrr_crc32c_tb.sv rtl/zrr_crc32c.sv $GATE
run zrr_mover_tb "" tb/unit/zrr_mover_tb.sv rtl/zrr_mover.sv rtl/zrr_skid.sv rtl/zrr_fifo.sv rtl/zrr_crc32c.sv $GATE
run zrr_release_tb "" tb/unit/zrr_release_tb.sv rtl/zrr_release.sv rtl/zrr_skid.sv rtl/zrr_fifo.sv rtl/zrr_sram_256x64.sv sim/fakeram_256x64.v $GATE
run zrr_ahb_regs_tb "" tb/unit/zrr_ahb_regs_tb.sv rtl/zrr_ahb_regs.sv rtl/zrr_cfg_sync.sv rtl/zrr_sync.sv rtl/zrr_reset_sync.sv $GATE
run zrr_cfg_sync_tb "" tb/unit/zrr_cfg_sync_tb.sv rtl/zrr_cfg_sync.sv rtl/zrr_sync.sv $GATE

exit $status
