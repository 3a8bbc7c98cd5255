# Options of the layout tool for the top's routed stages: extraction, sourced by the ECO,
# touch-up and final stages, and setup repair by sizing alone (no cell moves, new placement,
# remapped logic or changes in the clock tree), for the touch-up stage.
# The tool keeps no parasitics of a layout with shorts. The top's own timing reports are then
# read with the shorts that the router left, which sign-off's routing check still reports.
set ::extraction_options {-allow_connection_faults}
set ::routed_sizing_options {-skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap}
