#!/usr/bin/env bash
# Build and run the hub unit testbenches (Boys unit, dispatcher, output FIFO).
# Usage: tests/unit/hub/run_hub.sh [bench ...]
#        tests/unit/hub/run_hub.sh --mutants   (each bench must catch a broken copy of its unit)
set -euo pipefail

repo="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
build="${HUB_UNIT_BUILD:-$repo/build/hub_unit}"
here="$repo/tests/unit/hub"
rtl="${HUB_UNIT_RTL:-$repo/rtl}"

if [[ ${1:-} == --mutants ]]; then
  caught=0
  missed=0
  while IFS=$'\t' read -r bench file before after; do
    [[ -n $bench ]] || continue
    copy="$build/mutants/$bench.$caught$missed"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$repo/rtl/." "$copy/"
    echo "== mutant of $file for $bench: '$before' -> '$after'"
    if ! python3 - "$copy/$file" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"mutant: '{before}' found {text.count(before)} times in {path}")
open(path, "w").write(text.replace(before, after))
PY
    then
      missed=$((missed + 1))
      continue
    fi
    if HUB_UNIT_RTL="$copy" HUB_UNIT_BUILD="$copy/build" "$0" "$bench" > "$copy/run.log" 2>&1; then
      echo "mutant missed: $bench still passes"
      missed=$((missed + 1))
    else
      echo "mutant caught: $(grep -E '^[a-z]+: [0-9]+ passed' "$copy/run.log" | tail -n 1)"
      caught=$((caught + 1))
    fi
  done < "$here/mutants.txt"
  echo "hub_mutants: $caught passed, $missed failed"
  [[ $missed -eq 0 ]]
  exit
fi

benches=("$@")
[[ ${#benches[@]} -gt 0 ]] || benches=(boys dispatch outfifo)
boys_files=("$rtl/eri_pkg.sv" "$rtl/eri_boys.sv" "$rtl/eri_boys_program.sv" "$rtl/eri_boys_seed.sv"
  "$rtl/eri_fp_fma.sv" "$rtl/eri_sram_256x128.sv" "$rtl/macros/fakeram_256x128.v"
  "$rtl/eri_clock_gate.sv" "$here/icg_model.sv" "$here/boys_tb.sv")
dispatch_files=("$rtl/eri_pkg.sv" "$rtl/eri_dispatch.sv" "$here/dispatch_tb.sv")
outfifo_files=("$rtl/eri_pkg.sv" "$rtl/eri_outfifo.sv" "$rtl/eri_regfile_128x64.sv"
  "$rtl/macros/fakeregfile_128x64.v" "$here/outfifo_tb.sv")

passed=0
failed=0
status=0
for bench in "${benches[@]}"; do
  dir="$build/$bench"
  mkdir -p "$dir"
  defines=()
  if [[ $bench == boys ]]; then
    echo "== generating Boys vectors"
    python3 "$here/boys_vectors.py" "$dir"
    defines=("-DVECTOR_DIR=\"$dir\"")
  fi

  # Pick the file list of this bench
  list="${bench}_files[@]"
  echo "== building ${bench}_tb"
  if ! verilator --binary --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
      --top-module "${bench}_tb" -Mdir "$dir/obj" -o "${bench}_sim" "${defines[@]}" "${!list}" \
      > "$dir/build.log" 2>&1; then
    cat "$dir/build.log"
    echo "${bench}_tb: build failed"
    failed=$((failed + 1))
    status=1
    continue
  fi

  echo "== running ${bench}_tb"
  "$dir/obj/${bench}_sim" | tee "$dir/run.log" || true
  line="$(grep -E "^${bench}: [0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -n 1 || true)"
  if [[ -z "$line" ]]; then
    echo "${bench}_tb: no result line"
    failed=$((failed + 1))
    status=1
    continue
  fi
  p="$(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<< "$line")"
  f="$(sed -E 's/.*, ([0-9]+) failed/\1/' <<< "$line")"
  passed=$((passed + p))
  failed=$((failed + f))
  [[ $f -eq 0 ]] || status=1
done

echo "hub_units: $passed passed, $failed failed"
exit "$status"
