#!/usr/bin/env bash
# ============================================================================
# counter_stop.sh : induction proof of the counter stop on one level
# ============================================================================
set -euo pipefail

# Build folder, then the sources whose rtl/ holds the register block. The
# exit status is 0 for a proof, 1 for a counterexample and 2 for anything
# undecided, a time-out included.
folder=$1
source_root=$2
here=$(cd "$(dirname "$0")" && pwd)
limit=${PROOF_SECONDS:-300}

rm -rf "$folder"
mkdir -p "$folder"
cp "$source_root/rtl/register_block.sv" "$source_root/rtl/synchronizer.sv" \
   "$here/counter_stop.sv" "$here/counter_stop.sby" "$folder/"

set +e
(cd "$folder" && timeout "$limit" sby -f counter_stop.sby > sby.log 2>&1)
status=$?
set -e
grep -E "summary: (engine|  failed)|DONE" "$folder/sby.log" | sed 's/^SBY [0-9:]* //' || true
result=$(cut -d' ' -f1 "$folder/counter_stop/status" 2> /dev/null || echo none)

case "$status:$result" in
    0:PASS)
        echo "PROOF PASS $folder"
        exit 0
        ;;
    2:FAIL)
        echo "PROOF FAIL $folder: counterexample"
        exit 1
        ;;
    *)
        echo "PROOF UNDECIDED $folder: sby ended with status $status, result $result, limit $limit s"
        exit 2
        ;;
esac
