set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# macros and pins over the placement density, without the supply grid; single
# cells are drawn only below 0.25 um a pixel, which makes a large file
save_image -resolution 0.4 -display_option [list "Heat Maps/Placement Density" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
