#!/bin/sh
# ==========================================================================
# enable_count.sh : workload enable counts of one commit's RTL
# ==========================================================================

# Usage: enable_count.sh COMMIT OUT_DIR
# Prints the ENABLE lines of the bench's measurement window. OUT_DIR gets
# the extracted sources, the build and both run logs.

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
commit=${1:?commit}
out=${2:?output folder}
period=1.111

rm -rf "$out/src" "$out/obj"
mkdir -p "$out/src"
git -C "$root" archive "$commit" rtl models tb | tar -x -C "$out/src"
cp "$here/enable_count.sv" "$out/src/enable_count.sv"
{ cat "$out/src/tb/files.f"; echo enable_count.sv; } > "$out/src/files.f"

# Build as the bench does, with the counters bound in
cd "$out/src"
verilator --binary --timing -Wno-fatal --top-module viq_tb -f files.f \
  --Mdir "$out/obj" -o viq_tb -j 4 > "$out/build.log" 2>&1 \
  || { grep -A4 '%Error' "$out/build.log"; exit 1; }

# The first run gives the window, which the bench reports in ns at its
# own period. The second counts inside it.
"$out/obj/viq_tb" +test=workload +period_ns=$period > "$out/run.log" 2>&1
grep -q '^BENCH PASS' "$out/run.log" || { tail -n 3 "$out/run.log"; exit 1; }
start_ns=$(awk '$2 == "window_start_ns" { print $3 }' "$out/run.log")
end_ns=$(awk '$2 == "window_end_ns" { print $3 }' "$out/run.log")
from=$(awk -v t="$start_ns" -v p=$period 'BEGIN { printf "%d", t / p + 0.5 }')
to=$(awk -v t="$end_ns" -v p=$period 'BEGIN { printf "%d", t / p + 0.5 }')

"$out/obj/viq_tb" +test=workload +period_ns=$period \
  +enable_from_cycle="$from" +enable_to_cycle="$to" > "$out/window.log" 2>&1
grep -q '^BENCH PASS' "$out/window.log" || { tail -n 3 "$out/window.log"; exit 1; }

grep '^FIGURE' "$out/window.log"
echo "WINDOW cycles $from to $to"
grep '^ENABLE' "$out/window.log"
