#!/usr/bin/env python3
"""Writes the manifest of the hand-off views to standard output."""
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"VIEWS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def conditions(path):
    """Voltage and temperature that a Liberty file states."""
    found = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or line.lstrip().startswith("cell"):
                break
    if len(found) != 2:
        fail(f"{path} states no nominal voltage and temperature")
    return f"{found['voltage']:g} V, {found['temperature']:g} C"


folder, build, *files = sys.argv[1:]
final = os.path.join(build, "final", "final.odb")
if not os.path.isfile(final):
    fail(f"no final layout {final}")
for path in files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty view {path}")

# RUN
commit = git("rev-parse", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += " with local changes"
print("Hand-off views of chambal_iecc")
print()
print(f"commit        {commit}")
print(f"run           {os.path.realpath(build)}")
if os.environ.get("RUN_NAME"):
    print(f"run name      {os.environ['RUN_NAME']}")
print(f"layout        {utc(os.path.getmtime(final))}")
print(f"views         {utc(datetime.datetime.now().timestamp())}")

# CORNERS AND MODES
print()
for name, corner in CORNERS.items():
    lib = os.path.join(folder, f"chambal_iecc.{name}.lib")
    if lib in files:
        print(f"corner        {name:8s} sign-off {corner}, {conditions(lib)}, chambal_iecc.{name}.lib and .spef")
for path in files:
    match = re.match(r"chambal_iecc\.(\w+)\.sdc$", os.path.basename(path))
    if match:
        print(f"mode          {match.group(1):8s} chambal_iecc.{match.group(1)}.sdc")

# FILES
print()
print(f"{'file':28s} {'bytes':>12s}  sha256")
for path in files:
    print(f"{os.path.basename(path):28s} {os.path.getsize(path):12d}  {digest(path)}")
