# The database of a functional ECO, from its DEF with the changed nets' wires
source $::env(FLOW_DIR)/common/eco_read_lefs.tcl
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
