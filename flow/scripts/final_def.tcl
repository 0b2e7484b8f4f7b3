# The flow's own final DEF leaves out the layer obstructions of the top's
# keep-out, which the database holds, so the DEF is written again from it.
read_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
