#!/bin/bash
# Build and run the engine back-end unit bench on generated bin streams
set -e
cd "$(dirname "$0")/../.."
work=${BUILD:-build/engine_back}
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --top-module aec_engine_back_tb -Mdir "$work/obj" \
  tb/unit/aec_engine_back_tb.sv tb/unit/aec_bin_player.sv rtl/aec_engine.sv \
  rtl/aec_ctx_store.sv rtl/aec_ctx_ram.sv rtl/aec_ctx_update.sv rtl/aec_range_coder.sv \
  rtl/aec_packer.sv rtl/aec_clock_gate.sv sim/fakeregfile_64x64.sv \
  sim/ICGx1_ASAP7_75t_L.sv > "$work/build.log"

for name in hazard random boundary ones dense straddle skewed latency reset; do
  python3 tb/unit/engine_back_cases.py "$name" --out "$work/$name" --seed 3
done

failed=0
while read -r name args; do
  result=$("$work/obj/Vaec_engine_back_tb" +cases="$work/$name" $args | tee "$work/$name.log" | grep -E '^(PASS|FAIL)' | tail -1)
  echo "$name $args: $(grep '^bins' "$work/$name.log") $result"
  case $result in PASS*) ;; *) failed=1 ;; esac
done <<'RUNS'
hazard
hazard +ready=30
random
random +ready=20
boundary
boundary +ready=50
ones
ones +ready=10
ones +ready=3
dense
dense +ready=5
dense +ready=30
straddle
straddle +ready=25
skewed
skewed +ready=40
latency
reset
reset +ready=30
RUNS
exit $failed
