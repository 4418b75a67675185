source $::env(TECH_SETUP)
read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply straps cover the whole core and would hide the cells, regions
# and signal wires.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
