#!/usr/bin/env bash
# Runs every bench run of design.json in Poppy, the team's simulator.
# Usage: tools/bench_sim.sh OUT_DIR
set -euo pipefail
out=${1:-build/bench_sim}
mkdir -p "$out"

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
models = ["models/fakeram_256x64.v", "models/fakeregfile_128x64.v", "models/fakeram7_64x28.v",
          "models/fakeram7_64x256.v", "models/fakeram7_64x21.v", "models/ICGx1_ASAP7_75t_R.v"]
with open(f"{out}/files.f", "w") as listing:
    listing.write("\n".join(design["files"] + models + design["bench"]["files"]) + "\n")
with open(f"{out}/runs.txt", "w") as runs:
    runs.write("\n".join(design["bench"]["plusargs"]) + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{out}/period.txt", "w").write(f"{period}\n")
PY

period=$(cat "$out/period.txt")
failed=0
passed=0
while read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    if poppy sim -f "$out/files.f" --top chambal_iecc_tb --timescale 1ns/1ps --seed 1 \
            $run "+period_ns=$period" > "$log" 2>&1 \
        && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(grep -m1 'BENCH FAIL\|Error\|error' "$log" || tail -n 1 "$log")"
    fi
done < "$out/runs.txt"

echo "bench in the simulator: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
