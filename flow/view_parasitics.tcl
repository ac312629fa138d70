foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# EXTRACTION
# The layout is read from its DEF with the kit's LEFs, so the cuts keep the
# kit's resistances, as in sign-off's extraction. A database that the flow
# saved carries the lower cut resistances of its own estimates.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
