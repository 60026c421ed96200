#!/usr/bin/env bash
# ============================================================================
# apply_grade.sh : sources and design files of the 1.2 GHz speed grade
# ============================================================================
# eco/apply_grade.sh DESTINATION
#
# The grade is release 1.1 of the base (eco/apply_fix.sh base). Its bench is
# that release's bench with every run clocked at the grade's period.
set -euo pipefail
cd "$(dirname "$0")/.."

destination=${1:?destination folder}
period_ns=0.83333

eco/apply_fix.sh base "$destination" > /dev/null

python3 - "$destination" "$period_ns" <<'PY'
import json, os, sys

destination, period_ns = sys.argv[1], float(sys.argv[2])
design = json.load(open(os.path.join(destination, "design_eco.json")))

core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    sys.exit("apply_grade.sh: no single clk_core in design_eco.json")
core[0]["period_ns"] = period_ns
core[0]["target_ns"] = period_ns
design["flow"]["sdc"] = ["constraints/func_1200.sdc"]

bench = design["bench"]
if any("+period_ns=" in run for run in bench["plusargs"]):
    sys.exit("apply_grade.sh: a bench run already sets its period")
bench["plusargs"] = [f"{run} +period_ns={period_ns:g}" for run in bench["plusargs"]]

with open(os.path.join(destination, "design_1200.json"), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
PY

echo "speed grade sources in $destination"
