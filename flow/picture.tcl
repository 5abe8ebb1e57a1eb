read_db $::env(WTE_PICTURE_ODB)
write_def $::env(WTE_PICTURE_DEF)
