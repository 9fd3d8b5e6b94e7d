#!/usr/bin/env bash
# ==========================================================================
# full_bank_loosened.sh : full-bank assertion against a loosened credit rule
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

threads=${THREADS:-4}
out=${FULL_BANK_OUT:-build/tests/full_bank}
message='allocation into a full bank'

# Slots that the slot term keeps free for the next transfer (2 in the design)
keep=${KEEP_SLOTS:-1}

# Bench runs, separated by semicolons
IFS=';' read -r -a runs <<< "${FULL_BANK_RUNS:-+test=directed_e}"

rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------------------------------
# RTL copies
# --------------------------------------------------------------------------

# design   unchanged
# slots    the slot term keeps $keep free slots
# rows     each bank has DEPTH - 2 rows, one fewer than the rule allows
variants=(design slots rows)

for variant in "${variants[@]}"; do
  mkdir -p "$out/$variant"
  cp -r rtl "$out/$variant/rtl"

  sed "s#^rtl/#$out/$variant/rtl/#" tb/files.f > "$out/$variant/files.f"
  if grep -q '^rtl/' "$out/$variant/files.f" \
     || [[ $(grep -c "^$out/$variant/rtl/" "$out/$variant/files.f") -ne $(grep -c '^rtl/' tb/files.f) ]]; then
    echo "full bank: files list of $variant not rewritten" >&2
    exit 1
  fi
done

# Each edit fails unless its text is found exactly once.
replace() {
  python3 - "$@" <<'EOF'
import sys

path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"full bank: '{old}' found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EOF
}

slot_term="assign slots_ok = CREDIT_W'(slots_free) >= CREDIT_W'(uop_count) + CREDIT_W'(ready_twice) + CREDIT_W'"
replace "$out/slots/rtl/viq_dispatch.sv" "${slot_term}(2);" "${slot_term}(${keep});"
replace "$out/rows/rtl/viq_issue_bank.sv" "localparam int ROWS     = DEPTH - 1;" "localparam int ROWS     = DEPTH - 2;"

diff -r rtl "$out/design/rtl" > /dev/null
for variant in slots rows; do
  if diff -r rtl "$out/$variant/rtl" > "$out/$variant.diff"; then
    echo "full bank: copy $variant equals the design" >&2
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Bench builds
# --------------------------------------------------------------------------

for variant in "${variants[@]}"; do
  if ! verilator --binary --timing -Wno-fatal --top-module viq_tb -f "$out/$variant/files.f" \
         --Mdir "$out/$variant/obj" -o viq_tb -j "$threads" > "$out/$variant/build.log" 2>&1; then
    grep -A4 '%Error' "$out/$variant/build.log" || tail -n 20 "$out/$variant/build.log"
    echo "full bank: build of $variant failed" >&2
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Harness builds
# --------------------------------------------------------------------------

# The harness sends only while disp_ready is high and never compares it with
# a model, so it reaches a full bank on the copy with the loosened slot term.
harness=tests/full_bank/full_bank_tb.sv
harness_variants=(design slots)

if [[ ! -f $harness ]]; then
  echo "full bank: $harness not found" >&2
  exit 1
fi

for variant in "${harness_variants[@]}"; do
  grep -v '^tb/' "$out/$variant/files.f" > "$out/$variant/harness.f"
  echo "$harness" >> "$out/$variant/harness.f"
  if ! verilator --binary --timing -Wno-fatal --top-module full_bank_tb -f "$out/$variant/harness.f" \
         --Mdir "$out/$variant/harness" -o full_bank_tb -j "$threads" > "$out/$variant/harness_build.log" 2>&1; then
    grep -A4 '%Error' "$out/$variant/harness_build.log" || tail -n 20 "$out/$variant/harness_build.log"
    echo "full bank: harness build of $variant failed" >&2
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Verilator's lines after $finish begin with "- ".
last_line() {
  grep -v '^- ' "$1" | tail -n 1
}

for variant in "${variants[@]}"; do
  for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log=$out/$variant/$name.log
    status=0
    # shellcheck disable=SC2086
    "$out/$variant/obj/viq_tb" $args +period_ns=1.111 > "$log" 2>&1 || status=$?
    echo "$status" > "$log.status"
  done
done

# The harness ends by itself within a few hundred cycles.
for variant in "${harness_variants[@]}"; do
  log=$out/$variant/harness.log
  status=0
  timeout 300 "$out/$variant/harness/full_bank_tb" > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
done

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

# The design passes every run, and the row-short copy stops at the
# assertion in some run. The bench compares disp_ready with its reference
# model in every cycle, so it stops the copy with the loosened slot term at
# that compare, before any bank fills. The harness below covers that copy.
failed=0
fired=0
stopped=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')

  log=$out/design/$name.log
  if [[ $(cat "$log.status") -eq 0 && $(last_line "$log") == "BENCH PASS" ]] \
     && ! grep -q -e 'BENCH FAIL' -e "$message" "$log"; then
    echo "full bank: design $args: pass"
    grep -h 'most entries at once' "$log" || true
  else
    echo "full bank: design $args: FAIL ($log)"
    grep -m 1 -e 'BENCH FAIL' -e "$message" "$log" || tail -n 3 "$log"
    failed=1
  fi

  log=$out/rows/$name.log
  if grep -q "$message" "$log" && [[ $(cat "$log.status") -ne 0 ]] \
     && [[ $(last_line "$log") != "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "full bank: rows $args: assertion fired"
    grep -m 1 "$message" "$log"
    fired=1
  else
    echo "full bank: rows $args: no assertion"
    grep -m 1 'BENCH FAIL' "$log" || tail -n 2 "$log"
  fi

  log=$out/slots/$name.log
  if grep -q "$message" "$log"; then
    echo "full bank: slots $args: assertion fired"
    grep -m 1 "$message" "$log"
    stopped=1
  elif grep -q 'BENCH FAIL' "$log"; then
    echo "full bank: slots $args: stopped by the bench, not by the assertion"
    grep -m 1 'BENCH FAIL' "$log"
    stopped=1
  elif [[ $(cat "$log.status") -eq 0 && $(last_line "$log") == "BENCH PASS" ]]; then
    echo "full bank: slots $args: passed, the slot term never bound"
  else
    echo "full bank: slots $args: FAIL, run ended without a verdict ($log)"
    tail -n 2 "$log"
    failed=1
  fi
done

# The design must fill bank 0 to DEPTH - 1 = 23 entries, and the copy with
# the loosened slot term must stop at the assertion.
log=$out/design/harness.log
if [[ $(cat "$log.status") -eq 0 && $(last_line "$log") == "FULL BANK HARNESS PASS" ]] \
   && grep -q '^bank 0 most entries at once 23 of 23 rows' "$log" && ! grep -q "$message" "$log"; then
  echo "full bank: harness on design: pass"
  grep -h 'most entries at once' "$log"
else
  echo "full bank: harness on design: FAIL ($log)"
  grep -e 'most entries at once' -e 'HARNESS FAIL' "$log" || tail -n 3 "$log"
  failed=1
fi

log=$out/slots/harness.log
if grep -q "$message" "$log" && [[ $(cat "$log.status") -ne 0 ]] && ! grep -q 'FULL BANK HARNESS' "$log"; then
  echo "full bank: harness on slots: assertion fired"
  grep -m 1 "$message" "$log"
else
  echo "full bank: harness on slots: FAIL, no assertion ($log)"
  grep -e 'most entries at once' -e 'HARNESS FAIL' "$log" || tail -n 3 "$log"
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "FULL BANK TEST FAIL"
  exit 1
fi
if [[ $fired -eq 0 ]]; then
  echo "FULL BANK TEST FAIL: the assertion never fired on the row-short copy"
  exit 1
fi
if [[ $stopped -eq 0 ]]; then
  echo "FULL BANK TEST FAIL: the loosened slot term passed every run"
  exit 1
fi
echo "FULL BANK TEST PASS"
