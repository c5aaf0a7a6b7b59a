# EXTRACTION FOR THE ECO
# A session of its own, as extract_parasitics drops the router's patches
# from the database that it reads.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
