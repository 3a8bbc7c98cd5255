source flow/tile/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and fill cells would hide the cells and signal wires at this scale
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE_PNG)
