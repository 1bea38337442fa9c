# ==============================================================================
# eco1_load.tcl : the spliced DEF of ECO 1, as the database of the fill stage
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(NASSA_ECO1_DIR)/spliced.def
write_db $::env(NASSA_ECO1_OUT)
