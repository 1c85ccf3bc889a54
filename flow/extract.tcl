source [file join [file dirname [info script]] corners.tcl]

# extraction reorders the wires it reads, after which the detailed router cannot
# route the database again, so it runs in a session of its own
read_db $::env(ROUTED_DB)
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
