source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Cells under a few pixels are not drawn, so the die takes about 3,200 pixels.
# Supply straps are hidden so that the cells show.
set resolution [expr {$die_urx / 3200.0}]
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} \
  [file normalize $::env(PICTURE_PNG)]
