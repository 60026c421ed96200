#!/usr/bin/env bash
# ============================================================================
# apply.sh : sources and design.json of the final revision
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

destination=${1:-build/final/src}

rm -rf "$destination"
mkdir -p "$destination"

# RTL
cp -r rtl "$destination/rtl"
patch --batch --forward --no-backup-if-mismatch -s -p1 -d "$destination" < eco/final_rtl.patch

# Bench
cp -r tb "$destination/tb"
patch --batch --forward --no-backup-if-mismatch -s -p1 -d "$destination/tb" < eco/final_tb.patch

# A rejected hunk stops the build rather than leaving a half-patched copy
if find "$destination" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "apply.sh: patch left rejects in $destination" >&2
    exit 1
fi

# design.json with the RTL and bench paths moved into the copy, for the flow,
# which reads no bench. design_final.json beside it takes the final's bench
# runs and defines from eco/final_bench.json, for sign-off.
python3 - "$destination" <<'EOF'
import json, os, sys

destination = sys.argv[1]

def moved(path):
    for folder in ("rtl", "tb"):
        if path == folder or path.startswith(folder + "/"):
            return os.path.join(destination, path)
    return path

design = json.load(open("design.json"))
bench  = design["bench"]
design["files"] = [moved(path) for path in design["files"]]
design["inc"]   = [moved(path) for path in design["inc"]]
bench["files"]  = [moved(path) for path in bench["files"]]
bench["inc"]    = [moved(path) for path in bench["inc"]]

with open(os.path.join(destination, "design.json"), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")

bench.update(json.load(open("eco/final_bench.json")))
with open(os.path.join(destination, "design_final.json"), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
EOF

echo "final sources in $destination"
