source $::env(FLOW_DIR)/common.tcl

# the detailed route, or the first ECO round's route, in a session of its own, since the extraction drops the
# router's patches from the database in memory, and the ECO stage that routes on from this database needs them
set stage $::env(EXTRACT_STAGE)
load_checkpoint $stage $::tech(corners)
read_extracted_parasitics $::build/$stage.spef
