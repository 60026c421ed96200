#!/usr/bin/env bash
# ============================================================================
# apply_fix.sh : sources and design files of release 1.1 of a revision
# ============================================================================
# eco/apply_fix.sh base  DESTINATION   the frozen RTL and bench with the fix
# eco/apply_fix.sh final DESTINATION   the final's sources (eco/apply.sh), then the fix
#
# The fix is eco/fix_rtl.patch on the RTL of either revision, and a bench
# patch: eco/fix_tb.patch on the base's bench, eco/fix_final_tb.patch on the
# final's. eco/fix_bench.json names the bench runs that take the fix's cases.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${1:?revision: base or final}
destination=${2:?destination folder}

apply() {
    patch --batch --forward --no-backup-if-mismatch -s -p1 -d "$1" < "$2"
}

case "$revision" in
    base)
        rm -rf "$destination"
        mkdir -p "$destination"
        cp -r rtl "$destination/rtl"
        cp -r tb "$destination/tb"
        tb_patch=eco/fix_tb.patch
        ;;
    final)
        eco/apply.sh "$destination" > /dev/null
        tb_patch=eco/fix_final_tb.patch
        ;;
    *)
        echo "apply_fix.sh: unknown revision $revision" >&2
        exit 2
        ;;
esac

apply "$destination" eco/fix_rtl.patch
apply "$destination/tb" "$tb_patch"

# A rejected hunk stops the build rather than leaving a half-patched copy
if find "$destination" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "apply_fix.sh: patch left rejects in $destination" >&2
    exit 1
fi

# design.json with the RTL and bench paths moved into the copy, for the flow;
# design_eco.json runs the fix's bench cases too, for sign-off
python3 - "$revision" "$destination" <<'PY'
import json, os, sys

revision, destination = sys.argv[1:]

def moved(path):
    for folder in ("rtl", "tb"):
        if path == folder or path.startswith(folder + "/"):
            return os.path.join(destination, path)
    return path

if revision == "base":
    design = json.load(open("design.json"))
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"]   = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"]  = [moved(path) for path in bench["files"]]
    bench["inc"]    = [moved(path) for path in bench["inc"]]
    with open(os.path.join(destination, "design.json"), "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
else:
    # eco/apply.sh wrote design.json and design_final.json with the final's runs
    design = json.load(open(os.path.join(destination, "design_final.json")))
    bench = design["bench"]

# Sign-off takes at most 12 bench runs, so the fix's cases join existing runs
changes = json.load(open("eco/fix_bench.json"))[revision]
for old, new in changes.get("replace", {}).items():
    if old not in bench["plusargs"]:
        sys.exit(f"apply_fix.sh: no bench run {old} to replace")
    bench["plusargs"] = [new if run == old else run for run in bench["plusargs"]]
with open(os.path.join(destination, "design_eco.json"), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
PY

echo "release 1.1 sources of the $revision in $destination"
