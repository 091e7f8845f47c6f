# ----------------------------------------------------------------------
# layout_image.tcl
# Layout picture of the placed MME
# ----------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

# The grid would hide the cells, so the picture shows the macros, pins
# and the placement density instead.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Placement Density} true] \
  doc/layout.png
