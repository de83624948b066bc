# ============================================================================
# layout_picture.tcl : DEF of a placed database for its picture
# ============================================================================

read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
