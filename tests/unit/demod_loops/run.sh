#!/bin/sh
# Builds and runs the loop benches in build/dsp_loops. Stops at the first failure.
# CASES names other stimulus cases of model/loop_design.py for the closed loop.
set -e
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/dsp_loops
bench=$root/tests/unit/demod_loops
mkdir -p "$out"
cd "$out"

build() {
  top=$1
  shift
  verilator --binary --timing --assert -O2 -j 2 --top-module "$top" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Mdir "obj_$top" -o sim "$@" > "build_$top.log" 2>&1
}

# UNIT BENCHES
build costas_loop_tb "$root/rtl/demod/costas_loop.sv" "$bench/costas_loop_tb.sv"
obj_costas_loop_tb/sim
build timing_loop_tb "$root/rtl/demod/timing_loop.sv" "$bench/timing_loop_tb.sv"
obj_timing_loop_tb/sim
python3 "$bench/aid_stimulus.py" --out "$out/costas_aid" > costas_aid.log
build costas_aid_tb "$root/rtl/demod/costas_loop.sv" "$bench/costas_aid_tb.sv"
obj_costas_aid_tb/sim +dir="$out/costas_aid"

# CLOSED LOOP
sed "s#\$PDK_ROOT#$PDK_ROOT#; s#^rtl/#$root/rtl/#; s#^tests/#$root/tests/#" "$bench/demod_loops.f" > files.f
build demod_loops_tb -f files.f
for case in ${CASES:-direct_256k direct_8k}; do
  python3 "$root/model/loop_design.py" --stimulus "$case" --out "$out"
  samples=$(awk '$1 == "samples" {print $2}' "$case/case.txt")
  allowance=$(awk '$1 == "allowance" {print $2}' "$case/case.txt")
  obj_demod_loops_tb/sim +case="$case" +allowance="$allowance" +samples="$samples"
  python3 "$bench/check_trace.py" "$case"
done
