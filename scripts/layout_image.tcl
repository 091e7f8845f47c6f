# ----------------------------------------------------------------------
# layout_image.tcl
# Layout picture of the placed MME
# ----------------------------------------------------------------------
#
# Writes doc/layout.png from the database in LAYOUT_DB. The image writer
# runs headless, so its display settings stay at their defaults.

read_db $::env(LAYOUT_DB)
save_image -width 800 doc/layout.png
