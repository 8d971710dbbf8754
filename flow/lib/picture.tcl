# Picture of a saved stage from its DEF

read_lef $::env(TECH_LEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Without the supply nets, which would hide the cells
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
