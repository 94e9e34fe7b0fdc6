#!/bin/sh
# hic_prefilter unit test. The first argument is the build folder, the second the coefficient table.
set -e

out=${1:-/var/cache/hic/prefilter/unit}
table=${2:-rtl/hic_prefilter_coefficients.sv}
mkdir -p "$out"

if [ ! -f "$table" ]; then
  echo "run_prefilter: no coefficient table $table"
  exit 1
fi

build() {
  name=$1
  coefficients=$2
  shift 2
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module hic_prefilter_tb -Mdir "$out/$name/obj" -o hic_prefilter_tb "$@" \
    rtl/hic_prefilter.sv "$coefficients" tests/unit/hic_prefilter_tb.sv > "$out/$name/build.log" 2>&1
}

status=0
run() {
  name=$1
  expect=$2
  "$out/$name/obj/hic_prefilter_tb" +vectors="$out/$name" > "$out/$name.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1)
  printf "%-12s %-40s (%s expected)\n" "$name" "${result:-no result}" "$expect"
  case "$result" in
    "BENCH $expect"*) ;;
    *) status=1 ;;
  esac
}

# the project's coefficients against the model
python3 tests/unit/prefilter_vectors.py --output "$out/project" --seed 1
build project "$table"
run project PASS

# the longest filter, random coefficients with the 14-bit extremes among them
python3 tests/unit/prefilter_vectors.py --output "$out/random" --seed 2 --taps 63
build random "$out/random/hic_prefilter_coefficients.sv" -GTAPS=63
run random PASS

# every coefficient at -8192, the most negative that the prefilter keeps
python3 tests/unit/prefilter_vectors.py --output "$out/extreme" --seed 3 --taps 63 --table extreme
build extreme "$out/extreme/hic_prefilter_coefficients.sv" -GTAPS=63
run extreme PASS

# The prefilter keeps 14 bits of each coefficient, and its assertion must stop a table with 16-bit extremes.
python3 tests/unit/prefilter_vectors.py --output "$out/wide" --seed 2 --taps 63 --width 16
build wide "$out/wide/hic_prefilter_coefficients.sv" -GTAPS=63
"$out/wide/obj/hic_prefilter_tb" +vectors="$out/wide" > "$out/wide.log" 2>&1 || true
if grep -q "hic_prefilter.sv:.*Assertion failed" "$out/wide.log" && ! grep -q "^BENCH PASS" "$out/wide.log"; then
  printf "%-12s %-40s (%s expected)\n" wide "stopped by the width assertion" "assertion"
else
  printf "%-12s %-40s (%s expected)\n" wide "not stopped by the width assertion" "assertion"
  status=1
fi

# The bench must catch one coefficient that is off by its LSB.
python3 tests/unit/prefilter_vectors.py --output "$out/wrong" --seed 1
python3 tests/unit/prefilter_vectors.py --output "$out/wrong" --wrong-table "$table"
build wrong "$out/wrong/hic_prefilter_coefficients.sv"
run wrong FAIL

grep -h "^FIGURE" "$out/project.log" || true
exit $status
