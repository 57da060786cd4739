#!/bin/bash
# Build and run the front-end unit bench on generated cases
set -e
cd "$(dirname "$0")/../.."
work=${BUILD:-build/engine_front}
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
  --top-module aec_front_tb -Mdir "$work/obj" \
  tb/unit/aec_front_tb.sv rtl/aec_front.sv rtl/aec_unpack.sv rtl/aec_binarizer.sv \
  rtl/aec_neighbor.sv rtl/aec_line_ram.sv rtl/aec_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv \
  sim/fakeram7_256x32.sv > "$work/build.log"

generate() {
  python3 tb/unit/front_cases.py --out "$work/$1" "${@:2}"
}

generate mixed --seed 1 --patches 30
generate neighbor --seed 2 --patches 200 --kinds 1,2 --small --elements 0 60
generate kinds --seed 3 --patches 100 --kinds 1,2,3,4,5,6,7,8,9,12,15 --noise
generate single --seed 4 --patches 60 --elements 1 12 --per-beat 1 8
generate dense --seed 5 --patches 60 --kinds 3,4,5,6,7,8 --elements 30 60 --per-beat 4 8
generate split --seed 6 --patches 60 --kinds 1 --small --elements 30 60 --per-beat 4 8
generate stream --seed 7 --patches 80 --kinds 1,3,4,5,6,7,8 --elements 0 50 --per-beat 6 8 --empty 0.4
generate raster --seed 8 --patches 40 --kinds 1,2,2,3,4,4,5,6,6,6,6,7,8 --elements 40 80 --per-beat 6 8 --empty 0 --raster

failed=0
while read -r name args; do
  result=$("$work/obj/Vaec_front_tb" +cases="$work/$name" $args | grep -E '^(PASS|FAIL|ERROR)' | tail -1)
  echo "$name $args: $result"
  case $result in PASS*) ;; *) failed=1 ;; esac
done <<'RUNS'
mixed
mixed +hold=20
neighbor
neighbor +idle
neighbor +hold=50
kinds
kinds +idle
kinds +hold=20
single +idle
dense +dense
dense +hold=10
split +dense
stream +dense
stream +dense +hold=5
raster +dense
raster +idle
RUNS
exit $failed
