#!/usr/bin/env bash
# Runs every bench run of design.json in Verilator with the RTL's assertions enabled, and counts the
# context events of each run.
# Usage: tests/bench_assert.sh OUT_DIR [JOBS] [RUNS_FILE]
set -euo pipefail
out=${1:-build/bench_assert}
jobs=${2:-4}
runs_file=${3:-}
mkdir -p "$out"

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
models = ["models/ICGx1_ASAP7_75t_R.v", "models/fakeram7_64x21.v", "models/fakeram7_64x256.v",
          "models/fakeram7_64x28.v", "models/fakeram_256x64.v", "models/fakeregfile_128x64.v"]
with open(f"{out}/files.f", "w") as listing:
    listing.write("\n".join(models + design["files"] + ["tests/context_events.sv"] + design["bench"]["files"]) + "\n")
with open(f"{out}/runs.txt", "w") as runs:
    runs.write("\n".join(design["bench"]["plusargs"]) + "\n")
open(f"{out}/period.txt", "w").write(f"{design['clocks'][0]['period_ns']}\n")
PY

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "$jobs" --Mdir "$out/obj" --top-module chambal_iecc_tb -o bench -f "$out/files.f" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }

[ -n "$runs_file" ] && cp "$runs_file" "$out/runs.txt"
period=$(cat "$out/period.txt")
export out period
# shellcheck disable=SC2016
xargs -P "$jobs" -d '\n' -I RUN sh -c '
    name=$(echo "RUN" | tr -d "+" | tr " " ",")
    log="$out/$name.log"
    $out/obj/bench +verilator+seed+1 RUN +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v "^- \|^EVENTS" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "Assertion failed\|BENCH FAIL" "$log"; then
        echo "pass $name"
        grep "^EVENTS" "$log" | sed "s/^/    /"
    else
        echo "FAIL $name: $(grep -m1 "Assertion failed\|BENCH FAIL\|Error" "$log" || tail -n 1 "$log")"
    fi' < "$out/runs.txt" | tee "$out/summary.txt"

grep -q '^FAIL' "$out/summary.txt" && exit 1
echo "bench with assertions: $(grep -c '^pass' "$out/summary.txt") runs passed"
