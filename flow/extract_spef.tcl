# Parasitics of a routed DEF, extracted as sign-off extracts them

# The closure stage runs this script in OpenROAD, one session for each corner. Sign-off reads the
# layout's DEF with the platform's technology and cell abstracts, gives the cut layers its via
# resistances and extracts with the kit's rules of the corner. The layout tool's own extraction
# read one path of layout F 0.29 ns slower than sign-off did (-0.64 ns against -0.35 ns), while
# its timer, given sign-off's parasitics, read the same path within 1 ps of sign-off.
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)
set rules $::env(EXTRACT_RULES)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $def
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extract: wrote $spef"
