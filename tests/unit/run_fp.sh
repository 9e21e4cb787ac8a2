#!/usr/bin/env bash
# Builds and runs the FP32 unit tests (eri_fp_fma, eri_fp_add) with Verilator.
# Usage: tests/unit/run_fp.sh [random vectors per unit] [seed]
set -euo pipefail

repo="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
count="${1:-1000000}"
seed="${2:-1}"
build="${FP_UNIT_BUILD:-$repo/build/unit/fp}"
jobs="$(nproc 2>/dev/null || echo 4)"
flags="-O2 -ffp-contract=off -I$repo/tests/unit"

mkdir -p "$build"
status=0
passed=0
failed=0
for unit in fma add; do
  module="eri_fp_$unit"
  objdir="$build/$unit"
  echo "== building $module"
  verilator --cc --exe --build -Wall -Wno-fatal --quiet-exit \
    --top-module "$module" --prefix "Veri_fp_$unit" -Mdir "$objdir" -j "$jobs" \
    -CFLAGS "$flags" -LDFLAGS -lm -o "fp_${unit}_test" \
    "$repo/rtl/$module.sv" "$repo/tests/unit/fp_${unit}_test.cpp" > "$objdir.build.log" 2>&1 \
    || { cat "$objdir.build.log"; exit 1; }
  echo "== running $module: $count random vectors, seed $seed"
  log="$build/$unit.run.log"
  if ! "$objdir/fp_${unit}_test" "$count" "$seed" | tee "$log"; then
    status=1
  fi
  line="$(grep -E '^fp_[a-z]+: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)"
  if [[ -z "$line" ]]; then
    status=1
    failed=$((failed + 1))
  else
    passed=$((passed + $(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<< "$line")))
    failed=$((failed + $(sed -E 's/.*, ([0-9]+) failed/\1/' <<< "$line")))
  fi
done
echo "fp_units: $passed passed, $failed failed"
exit "$status"
