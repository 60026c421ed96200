# ============================================================================
# abstract.tcl : LEF abstracts of the routed block, as written
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)
set raw $::env(VIEWS)/$::env(DESIGN)
write_abstract_lef $raw.raw.lef

# Without the reserved bands, which this session drops and never writes
# back, the second abstract shows only the metal that the block draws on M7
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $raw.metal.lef
