# ----------------------------------------------------------------------------
# layout_picture.tcl: DEF of a database for the layout picture
# ----------------------------------------------------------------------------
# Usage: openroad -exit scripts/layout_picture.tcl with DB and DEF set in the
# environment; scripts/layout_picture.py then draws the PNG from the DEF.
read_db $::env(DB)
write_def $::env(DEF)
