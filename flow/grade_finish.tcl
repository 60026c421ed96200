# ============================================================================
# grade_finish.tcl : final database, DEF and netlist of the speed grade
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/5_7_skew.odb

# Physical-only cells stay out of the netlist
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD)/6_final.v
