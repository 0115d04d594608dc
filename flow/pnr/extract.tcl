# ==============================================================================
# extract.tcl: parasitics of a routed database, in a session of its own
# ==============================================================================

# extract_parasitics rewrites the routed wires of the session's database as it
# extracts them. A database written after it reads back broken: the detailed
# router then reported "checkConnectivity break" on nets that nobody had
# touched, and on a small block crashed (runs/full_pass_5.rst). The repair
# stages therefore read the SPEF written here and keep the database as the
# router left it, so that only the nets they change are routed again.

source [file join [file dirname [info script]] common.tcl]

set stage [env_or EXTRACT_STAGE 11_droute]
load_stage $stage

set spef [file join $pnr_dir $stage.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef $spef
puts "Saved $spef"
