#!/usr/bin/env bash
# ============================================================================
# prove.sh : sequential equivalence of a mutated scope and its original
# ============================================================================
set -euo pipefail

# Build folder, sources, mutant patch (- to check rules on one copy), then
# the module types cut out. RULES holds the rules of wrap.py.
folder=$1
source_root=$2
patch_file=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
limit=${PROOF_SECONDS:-600}

rm -rf "$folder"
mkdir -p "$folder"
"$here/prepare.sh" "$source_root" - gold "$folder/gold.il" "$@"
if [ "$patch_file" != "-" ]; then
    "$here/prepare.sh" "$source_root" "$patch_file" gate "$folder/gate.il" "$@"
    yosys -q -p "read_rtlil $folder/gold.il; read_rtlil $folder/gate.il;
                 miter -equiv -flatten gold gate miter; write_rtlil $folder/design.il"
    module=miter
    flag=trigger
else
    cp "$folder/gold.il" "$folder/design.il"
    module=gold
    flag=-
fi
python3 "$here/wrap.py" "$folder/design.il" $module $flag ${RULES:-} > "$folder/proof_top.v"

# Every flop starts at zero, and the top's one output rises on a failure
yosys -q -l "$folder/miter.log" -p "
read_rtlil $folder/design.il
read_verilog $here/rules.v $folder/proof_top.v
hierarchy -top proof_top
proc
flatten
setundef -zero -init
dffunmap
techmap
opt_expr
opt_clean
setundef -undriven -zero
dfflegalize -cell \$_DFF_P_ 0
aigmap
opt_clean
stat
write_aiger -zinit $folder/miter.aig
"

set +e
# ABC writes an unsolved miter to its working folder
(cd "$folder" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $((limit * 3 / 4))" > dprove.log 2>&1)
status=$?
set -e
tail -3 "$folder/dprove.log"
if [ $status -ne 0 ]; then
    echo "PROOF FAIL $folder: ABC stopped with status $status (time-out at $limit s)"
    exit 1
fi
if grep -q "Networks are equivalent" "$folder/dprove.log"; then
    echo "PROOF PASS $folder"
else
    echo "PROOF FAIL $folder: not proved equivalent"
    exit 1
fi
