# ============================================================================
# supply.tcl : connect and check every cell's supply pins
# ============================================================================

global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    utl::error FLW 2 "[llength $open_supplies] supply pins are not on their supply net: [lrange $open_supplies 0 9]"
}
