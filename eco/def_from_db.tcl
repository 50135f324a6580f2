read_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
