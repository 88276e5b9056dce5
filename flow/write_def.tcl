# Database to DEF

read_db $::env(SILKWORM_ODB)
write_def $::env(SILKWORM_DEF)
