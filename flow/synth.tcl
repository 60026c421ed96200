# ============================================================================
# synth.tcl : flat ASAP7 synthesis of hdlc_mapper with Yosys
# ============================================================================

yosys -import
package require json

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]
set result $::env(BUILD)/1_synth.v
set reports $::env(BUILD)/reports
file mkdir $reports

# ============================================================================
# Views
# ============================================================================
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# ============================================================================
# Elaboration
# ============================================================================
# The macro models are simulation views, so the macros stay black boxes
set sources {}
foreach pattern [dict get $design files] {
    foreach file [lsort [glob $pattern]] {
        if {[file tail [file dirname $file]] ne "macros"} { lappend sources $file }
    }
}
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
foreach macro $::env(MACROS) {
    lappend slang_args --blackboxed-module $macro
}
foreach {name value} $::env(SYNTH_TOP_PARAMS) {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# Register arrays are mapped to flops, one element per word, before generic
# synthesis. The memory passes would widen the stuffer's arrays to two or
# eight elements per word, and their flops would take names that the RTL lacks.
yosys proc
memory_collect
memory_map

# The stuffer's stage registers hold equal bits in several places (an escape
# flag is also bit 1 of the next byte's count). They are kept apart so that
# every flop keeps its RTL name and pairs in the RTL proof.
setattr -set keep 1 {w:u_stuffer.*} %ci1 {t:$dff} {t:$adff} %u {t:$dffsr} %u %i

# ============================================================================
# Generic synthesis, flat
# ============================================================================
synth -flatten -top $top -noabc -extra-map $::env(LCU_MAP)
chformal -remove
delete t:\$print

# Register names kept for equivalence
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ============================================================================
# Mapping
# ============================================================================
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set lvt_seq [lsearch -inline -all $::env(SS_LIBS) *SEQ_LVT*]
dfflibmap -liberty $lvt_seq {*}$dont_use
opt
setundef -zero

set constraints $::env(BUILD)/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell $::env(ABC_DRIVER)"
puts $constraint_file "set_load $::env(ABC_LOAD_FF)"
close $constraint_file

set liberty {}
foreach lib $::env(SS_LIBS) {
    lappend liberty -liberty $lib
}
# ABC maps for the period of clk_core that the flow's SDC sets
set sdc_file [open $::env(SDC_FILE)]
if {![regexp {set core_period\s+([0-9.]+)} [read $sdc_file] -> core_period]} {
    error "no period of clk_core in $::env(SDC_FILE)"
}
close $sdc_file
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $core_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# ============================================================================
# Checks and reports
# ============================================================================
tee -o $reports/1_synth_check.txt check -assert -mapped
set stat_libs [concat $liberty {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
tee -o $reports/1_synth_stat.txt stat {*}$stat_libs
tee -q -o $reports/1_synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $result
