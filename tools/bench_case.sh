#!/usr/bin/env bash
# Runs one run of the extra bench in Poppy, the team's simulator, on a copy of
# the RTL with a planted fault.
# Usage: tools/bench_case.sh OUT_DIR PATCH RUN
set -euo pipefail
out=$1
patch_file=$2
run=$3
rm -rf "$out"
mkdir -p "$out"

# The RTL is copied first, so a patch never touches rtl/.
python3 - "$out" <<'PY'
import json, os, shutil, sys, tomllib
out = sys.argv[1]
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/chambal_iecc.toml", "rb"))
for name in design["files"]:
    os.makedirs(os.path.join(out, os.path.dirname(name)), exist_ok=True)
    shutil.copy(name, os.path.join(out, name))
bench = config["extra_bench"][0]
with open(os.path.join(out, "files.f"), "w") as listing:
    listing.write("\n".join(os.path.join(out, name) for name in design["files"]) + "\n")
    listing.write("\n".join(sorted(os.path.join("models", name) for name in os.listdir("models"))) + "\n")
    listing.write("\n".join(bench["files"]) + "\n")
open(os.path.join(out, "top.txt"), "w").write(bench["top"] + "\n")
open(os.path.join(out, "period.txt"), "w").write(f"{design['clocks'][0]['period_ns']}\n")
PY
patch -s -p1 -d "$out" < "$patch_file"

log="$out/bench.log"
status=0
timeout 600 poppy sim -f "$out/files.f" --top "$(cat "$out/top.txt")" --timescale 1ns/1ps --seed 1 --threads 1 \
    "+test=$run" "+period_ns=$(cat "$out/period.txt")" > "$log" 2>&1 || status=$?
grep '^BENCH ' "$log" | head -n 5 || true
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    exit 0
fi
if ! grep -q '^BENCH FAIL' "$log"; then
    echo "BENCH FAIL: the simulator ended with status $status"
    tail -n 5 "$log"
fi
exit 1
