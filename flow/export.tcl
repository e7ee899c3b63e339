# Layout export

read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
