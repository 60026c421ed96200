#!/usr/bin/env bash
# ============================================================================
# apply_metal.sh : sources and design files of the metal-only change
# ============================================================================
# eco/apply_metal.sh DESTINATION
#
# The metal level is release 1.1 of the base (eco/apply_fix.sh base) with
# eco/metal_rtl.patch on its RTL and eco/metal_tb.patch on its bench.
set -euo pipefail
cd "$(dirname "$0")/.."

destination=${1:?destination folder}

apply() {
    patch --batch --forward --no-backup-if-mismatch -s -p1 -d "$1" < "$2"
}

eco/apply_fix.sh base "$destination" > /dev/null

apply "$destination" eco/metal_rtl.patch
apply "$destination/tb" eco/metal_tb.patch

# A rejected hunk stops the build rather than leaving a half-patched copy
if find "$destination" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "apply_metal.sh: patch left rejects in $destination" >&2
    exit 1
fi

# design_metal.json is design_eco.json of the copy, for sign-off. The change
# adds no bench run, because sign-off takes at most 12.
python3 - "$destination" <<'PY'
import json, os, sys

destination = sys.argv[1]
design = json.load(open(os.path.join(destination, "design_eco.json")))

runs = design["bench"]["plusargs"]
if len(runs) > 12:
    sys.exit(f"apply_metal.sh: {len(runs)} bench runs, sign-off takes 12")
if "+test=registers" not in runs:
    sys.exit("apply_metal.sh: no bench run +test=registers for the ID")

with open(os.path.join(destination, "design_metal.json"), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
PY

echo "metal-level sources in $destination"
