# Writes the placement estimate of a database's wire parasitics at SS as SPEF, with the
# platform's wire RC, for scripts/wire_cap_ratio.py to set against sign-off's extraction.
# DB: the database; SPEF: the output file.
source flow/settings.tcl
set stage_corners SS
source flow/load.tcl
read_db $::env(DB)
source flow/rc.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "estimate_spef: no SPEF written to $::env(SPEF)"
}
