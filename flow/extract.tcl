# Parasitics of a routed DEF with the kit's extraction rules, for the setup ECO

foreach lef $::env(CID_EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(CID_EXTRACT_DEF)
extract_parasitics -ext_model_file $::env(CID_EXTRACT_RULES)
write_spef $::env(CID_EXTRACT_SPEF)
