source flow/setup.tcl

set out $::env(HANDOFF_DIR)

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(HANDOFF_ODB)

# EXTRACTION
# The kit has one set of extraction rules, so every corner's SPEF comes from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach corner {ss tt ff} {
    write_spef $out/${design_name}_$corner.spef
}
