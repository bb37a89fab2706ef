# Extraction options of the hand-off views

# Extract a layout with shorts
# The group-energy revision's routes do not close, and the extraction keeps no parasitics of a
# layout with faults (RCX-0577) unless told. The base's views are extracted without the option.
if {[info exists ::env(VIEWS_ALLOW_FAULTS)]} {
    lappend extract_args -allow_connection_faults
}
