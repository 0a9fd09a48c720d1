read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BANK_DEF)

# Supply straps would hide the cells, so the picture shows cells, macros and pins alone.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(BANK_IMAGE)
