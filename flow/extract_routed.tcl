# Extraction of a routed database in a session of its own, whose database is
# thrown away: the extractor reorders and re-encodes the wires that it reads
# (run 17, threshold-swap stage), so a stage that writes its database must
# not extract in the same session. EXTRACT_INPUT and EXTRACT_OUTPUT name the
# database and the SPEF in the build folder.
source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/$::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_OUTPUT)
