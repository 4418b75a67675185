#!/usr/bin/env bash
# Usage: tools/xcheck.sh OUT_DIR [PATCH]
set -euo pipefail
out=${1:-build/xcheck}
patch_file=${2:-}
rm -rf "$out"
mkdir -p "$out"

# The RTL is copied first, so a patch never touches rtl/ and an edit in
# progress cannot change the run halfway.
python3 - "$out" <<'PY'
import json, os, shutil, sys
out = sys.argv[1]
design = json.load(open("design.json"))
for name in design["files"]:
    os.makedirs(os.path.join(out, os.path.dirname(name)), exist_ok=True)
    shutil.copy(name, os.path.join(out, name))
with open(os.path.join(out, "files.f"), "w") as listing:
    listing.write("\n".join(design["files"]) + "\n")
PY
if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$out" < "$patch_file"
fi
ls models/*.v >> "$out/files.f"
echo tb/xcheck_tb.sv >> "$out/files.f"
sed -i "s:^rtl/:$out/rtl/:" "$out/files.f"

log="$out/xcheck.log"
status=0
timeout 600 poppy sim -f "$out/files.f" --top xcheck_tb --timescale 1ns/1ps --seed 1 --threads 1 > "$log" 2>&1 \
    || status=$?
grep '^XCHECK ' "$log" || true
if [ "$status" -eq 0 ] && [ "$(grep '^XCHECK \(PASS\|FAIL\)' "$log" | tail -n 1)" = "XCHECK PASS" ]; then
    exit 0
fi
if ! grep -q '^XCHECK FAIL' "$log"; then
    echo "XCHECK FAIL: the simulator ended with status $status"
    tail -n 5 "$log"
fi
exit 1
