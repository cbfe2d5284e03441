source $::env(FLOW_DIR)/common.tcl

# a session of its own, since the extraction drops the router's patches from the database in memory, and
# the ECO stage that routes on from this database needs them
load_checkpoint routed $::tech(corners)
read_extracted_parasitics $::build/routed.spef
