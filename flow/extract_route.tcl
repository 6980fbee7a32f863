# Extraction in a session of its own, because extract_parasitics removes the router's patches from the
# database it works on, and a database written after it fails the minimum-area rules.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
