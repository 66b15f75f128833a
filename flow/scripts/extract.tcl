# extraction in a session of its own, because extract_parasitics drops the router's patches from the wires that it reads, and the next router run then stops on them (DRT-1010)
source [file join [file dirname [info script]] views.tcl]
read_stage $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# the rules are nominal, and sign-off's slow corner takes 1.12 times their capacitance, so the ECO repairs against that
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [file join $::env(FLOW_DIR) [file rootname $::env(EXTRACT_DB)].spef]
