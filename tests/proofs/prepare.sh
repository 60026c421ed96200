#!/usr/bin/env bash
# ============================================================================
# prepare.sh : one flattened proof scope of the RTL, as RTLIL
# ============================================================================
set -euo pipefail

# Sources, mutant patch (- for none), module name, output, then the module
# types cut out of the scope
source_root=$1
patch_file=$2
name=$3
output=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)

work=$(mktemp -d "${output%.il}.XXXX")
trap 'rm -rf "$work"' EXIT
cp -r "$source_root/rtl" "$work/rtl"
if [ "$patch_file" != "-" ]; then
    patch --batch --forward --no-backup-if-mismatch -s -p1 -d "$work" < "$patch_file"
fi

# The register files, macros and kit cells are black boxes of cells.sv, and
# the memories are always cut out
files=$(ls "$work"/rtl/*.sv | grep -v '/regfile_128x64.sv$' | tr '\n' ' ')
cut=""
for module in "$@"; do
    cut="$cut $module\$*"
done

yosys -q -l "${output%.il}.log" -p "
read_slang --top hdlc_mapper --keep-hierarchy --ignore-assertions $files $here/cells.sv
hierarchy -top hdlc_mapper
blackbox $cut
proc
memory
flatten
opt_clean
expose -evert t:regfile_128x64 t:fakeram7_256x32 t:fakeram_256x64 $(for module in "$@"; do printf 't:%s$* ' "$module"; done)
rename hdlc_mapper $name
write_rtlil $work/flat.il
"
python3 "$here/ungate.py" "$work/flat.il" > "$output"
