#!/usr/bin/env bash
# Usage: tools/scan_sim.sh OUT_DIR NETLIST [SED_EDIT]
set -euo pipefail
out=${1:-build/scan_sim}
netlist=${2:-build/flow/3_global_place/netlist.v}
edit=${3:-}
cells=${KIT:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

fail() { echo "SCAN SIM FAIL: $*"; exit 1; }
[ -f "$netlist" ] || fail "no netlist $netlist"
[ "$(tail -n 1 "$netlist")" = "endmodule" ] || fail "$netlist is not complete"
ls "$cells"/asap7sc7p5t_*.v > /dev/null || fail "no cell models in $cells"
rm -rf "$out"
mkdir -p "$out"

# The kit's models are for RVT names only, and every threshold has the same
# function.
sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$out/netlist.v"
if [ -n "$edit" ]; then
    sed -i -f "$edit" "$out/netlist.v"
fi

# CHAINS FROM THE NETLIST
# Each scan output is followed back through buffers, inverters and scan flops
# to its scan input. The sum of the lengths must be every scan flop.
python3 - "$out/netlist.v" "$out/chains.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
body = text[text.index(";") + 1:]
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
driver = {}
flops = 0
unscanned = 0
for statement in body.split(";"):
    found = instance.match(statement)
    if not found:
        continue
    master, name, pins = found.groups()
    connections = {p: n.strip() for p, n in pin.findall(pins)}
    if master.startswith("SDFH"):
        flops += 1
        driver[connections.get("QN")] = ("flop", name.strip(), connections.get("SI"))
    elif master.startswith("DFF"):
        unscanned += 1
    elif re.match(r"(BUF|HB)", master):
        driver[connections.get("Y")] = ("buffer", name.strip(), connections.get("A"))
    elif re.match(r"(INV|CKINV)", master):
        driver[connections.get("Y")] = ("inverter", name.strip(), connections.get("A"))

members = set()
broken = 0
with open(sys.argv[2], "w") as chains:
    for chain in range(16):
        net = f"scan_out[{chain}]"
        length = inversions = 0
        while net in driver and net != f"scan_in[{chain}]":
            kind, name, source = driver[net]
            if kind == "flop":
                length += 1
                if name in members:
                    break
                members.add(name)
            inversions += kind != "buffer"
            net = source
        if net != f"scan_in[{chain}]":
            print(f"SCAN SIM FAIL: scan_out[{chain}] does not lead back to scan_in[{chain}] (stops at {net})")
            broken += 1
        chains.write(f"{chain} {length} {inversions % 2}\n")
print(f"SCAN netlist: {flops} scan flops, {len(members)} on the chains, {unscanned} flops without scan")
if broken or len(members) != flops:
    if len(members) != flops:
        print(f"SCAN SIM FAIL: {flops - len(members)} scan flops are on no chain")
    sys.exit(1)
PY

# SHIFT SIMULATION
longest=$(awk '{ if ($2 > max) max = $2 } END { print max }' "$out/chains.txt")
{
    for model in "$cells"/asap7sc7p5t_*.v; do echo "-v $model"; done
    ls models/*.v
    echo "$out/netlist.v"
    echo tb/scan_shift_tb.sv
} > "$out/files.f"
status=0
timeout 1200 poppy sim -f "$out/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed 1 --threads 1 \
    "+shift_cycles=$((longest + 512))" > "$out/shift.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { tail -n 5 "$out/shift.log"; fail "the simulator ended with status $status"; }

# JUDGEMENT
python3 - "$out/chains.txt" "$out/shift.log" <<'PY'
import re, sys
expected = {}
for line in open(sys.argv[1]):
    chain, length, inverted = map(int, line.split())
    expected[chain] = (length, inverted)
seen = {}
for line in open(sys.argv[2]):
    found = re.match(r"SCAN chain (\d+) length (\d+) (inverted|not inverted)", line)
    if found:
        seen[int(found[1])] = (int(found[2]), int(found[3] == "inverted"))
failed = 0
print("chain  length  inverted  shifted")
for chain in sorted(expected):
    length, inverted = expected[chain]
    result = seen.get(chain)
    good = result == (length, inverted)
    failed += not good
    shown = "no copy" if result is None else f"{result[0]} {'inverted' if result[1] else 'plain'}"
    print(f"{chain:5}  {length:6}  {'yes' if inverted else 'no':8}  {shown}{'' if good else '  MISMATCH'}")
if failed:
    print(f"SCAN SIM FAIL: {failed} of {len(expected)} chains do not shift as stitched")
    sys.exit(1)
print(f"SCAN SIM PASS: {len(expected)} chains shift as stitched")
PY
