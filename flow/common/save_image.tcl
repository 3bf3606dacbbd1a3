# ----------------------------------------------------------------------------
# save_image.tcl  Layout picture of a placed or routed database
# ----------------------------------------------------------------------------

# Run as: IMAGE_DB=x.odb IMAGE_FILE=x.png xvfb-run -a openroad -no_splash -exit save_image.tcl
# The batch viewer takes display settings only as save_image options. Cells
# and pins are shown, the supply nets and the M1 and M2 rails are not.
read_db $::env(IMAGE_DB)

save_image -resolution 0.08 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(IMAGE_FILE)
