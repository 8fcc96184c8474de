source $::env(DESIGN_SETUP)

# the kit's rules with the cut resistances of its technology LEF, as sign-off extracts them; the
# router's own extraction reads two to five times less resistance on the same wires
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
