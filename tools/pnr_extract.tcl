# Extraction options of the layout tool for the top, sourced by flow/top/final.tcl.
# The tool keeps no parasitics of a layout with shorts. The top's own timing reports are then
# read with the shorts that the router left, which sign-off's routing check still reports.
set ::extraction_options {-allow_connection_faults}
