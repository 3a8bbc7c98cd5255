source flow/tile/config.tcl
set layout_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/place/$design.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build_dir/place/$design.png"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def

# The rails and straps would hide the cells at this scale
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
