# ----------------------------------------------------------------------------
# layout_picture.tcl: DEF of a database for the layout picture
# ----------------------------------------------------------------------------
# Usage: openroad -exit scripts/layout_picture.tcl with DB and DEF set in the
# environment; scripts/layout_picture.py then draws the PNG from the DEF.
read_db $::env(DB)

# Filler cells would cover the routed rows; the DEF leaves them out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(DEF)
