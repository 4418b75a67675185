source $::env(TECH_SETUP)
read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

save_image -resolution 0.25 doc/images/chambal_iecc_placed.png
