# PARASITICS
# A session of its own, since extraction drops the router's patches from the database it reads.
read_db $::env(RXV_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RXV_SPEF)
