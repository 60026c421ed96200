# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/2_3_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# M7 strap pairs stand only between the reserved bands, spread evenly over
# each gap, so the via stacks from M6 to M8 leave the chip's tracks free
set core_low [[$block getCoreArea] xMin]
set core_high [[$block getCoreArea] xMax]
set core_width [expr {($core_high - $core_low) / double($dbu)}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set pair [expr {2 * 0.544 + 0.256}]
set free_low $core_low
foreach band [concat [lsort -integer -index 0 $bands] [list [list $core_high $core_high]]] {
    set free_high [expr {min([lindex $band 0], $core_high)}]
    set gap [expr {($free_high - $free_low) / double($dbu)}]
    set pairs [expr {min($::env(M7_POWER_PAIRS), int(($gap - 1.0) / ($pair + 1.0)))}]
    for {set index 0} {$index < $pairs} {incr index} {
        set offset [expr {$free_low / double($dbu) + ($index + 0.5) * $gap / $pairs - $core_low / double($dbu) - $pair / 2}]
        add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 \
            -offset [format %.3f $offset] -pitch [format %.3f $core_width] -number_of_straps 1
    }
    set free_low [expr {max([lindex $band 1], $core_low)}]
}

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid: M5 straps over each macro's M4 supply pins
# ============================================================================
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
    -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Every supply pin on the grid
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/2_floorplan.odb
