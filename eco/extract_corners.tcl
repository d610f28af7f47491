# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_extract.def

# CUT RESISTANCE
foreach {name ohms} $::env(ECO_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(ECO_EXTRACT_CORNERS) {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
}
