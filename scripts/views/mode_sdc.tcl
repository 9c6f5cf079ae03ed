# Hand-off constraints of one mode

set mode $::env(VIEWS_MODE)
source [file join [file dirname [info script]] session.tcl]

# Load the routed block at the slow corner with its parasitics
read_db $::env(VIEWS_ODB)
read_corner_libraries slow
read_spef $::env(VIEWS_SPEF)

# Resolve the port budgets against this layout
# The committed constraints place each budget at the register nearest the mean clock arrival through the sign-off
# command's own procedures. write_sdc gives that register by name, so the hand-off file stands on its own.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/rampion_ctx_$mode.sdc
puts "views: rampion_ctx_$mode.sdc written"
exit
