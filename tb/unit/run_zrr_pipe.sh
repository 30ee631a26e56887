#!/bin/sh
set -e
root=$(pwd)
out=$root/build/rtl_pipe/unit
mkdir -p "$out"
seeds=${*:-1 2 3}
rtl="rtl/zrr_pipe.sv rtl/zrr_allocator.sv rtl/zrr_lookup.sv rtl/zrr_sram_64x256.sv rtl/zrr_sram_256x64.sv
     rtl/zrr_sram_256x128.sv rtl/zrr_rf_64x64.sv rtl/zrr_clock_gate.sv"
models="sim/fakeram7_64x256.v sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_64x64.v
        sim/ICGx2_ASAP7_75t_L.v"
status=0

# GATED CLOCK TEST
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-LATCH -Wno-COMBDLY --Mdir "$out/gate" \
  --top-module zrr_clock_gate_tb -o gate_tb tb/unit/zrr_clock_gate_tb.sv rtl/zrr_clock_gate.sv \
  sim/ICGx2_ASAP7_75t_L.v > "$out/gate_build.log" 2>&1
"$out/gate/gate_tb" > "$out/gate_verilator.log"
grep -q '^PASS' "$out/gate_verilator.log" && echo "clock gate, Verilator: PASS" || { echo "clock gate, Verilator: FAIL"; status=1; }
iverilog -g2012 -o "$out/gate_icarus" tb/unit/zrr_clock_gate_tb.sv rtl/zrr_clock_gate.sv sim/ICGx2_ASAP7_75t_L.v
vvp -n "$out/gate_icarus" > "$out/gate_icarus.log"
grep -q '^PASS' "$out/gate_icarus.log" && echo "clock gate, Icarus: PASS" || { echo "clock gate, Icarus: FAIL"; status=1; }

# PIPELINE TEST
verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-LATCH -Wno-COMBDLY --Mdir "$out/pipe" \
  --top-module zrr_pipe_tb -o pipe_tb tb/unit/zrr_pipe_tb.sv $rtl $models > "$out/pipe_build.log" 2>&1
for seed in $seeds; do
  for fill in random ones; do
    log="$out/pipe_seed${seed}_$fill.log"
    "$out/pipe/pipe_tb" +seed=$seed +fill_memories=$fill +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    grep -E '^(checked|statuses|rate)' "$log" | sed "s/^/  /"
    if grep -q '^PASS' "$log"; then echo "pipe seed $seed, $fill memories: PASS"; else echo "pipe seed $seed, $fill memories: FAIL"; status=1; fi
  done
done
exit $status
