# extraction at sign-off's two timing corners, in a session of its own like extract.tcl
# Sign-off extracts with the same rules and takes 1.12 times their capacitance at the slow corner and 0.88 times at the fast one. The closing ECO judges hold at the fast corner, where less capacitance means less delay, so it needs the fast corner's own file rather than the slow one read twice.
source [file join [file dirname [info script]] views.tcl]
read_stage $::env(EXTRACT_DB)
set stem [file join $::env(FLOW_DIR) [file rootname $::env(EXTRACT_DB)]]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
# each adjust_rc scales the extracted values, not what an earlier call left (seen on signoff-5's layout: a second call at 0.88/1.12 wrote 0.786 times nominal)
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${stem}_fast.spef
