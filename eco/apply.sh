#!/bin/bash
# eco/apply.sh PATCH OUT: the design's RTL and bench, copied to OUT and patched
set -euo pipefail

patch_file=$1
out=$2

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out"/
patch --batch --forward -p1 -d "$out" < "$patch_file"

# the copy's design file names the patched sources from the project's root
python3 - design.json "$out" <<'PYTHON'
import json
import sys

source, out = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
with open(f"{out}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
