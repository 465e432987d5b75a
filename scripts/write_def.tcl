# DEF of one database: ODB in, DEF out

read_db $::env(ODB)
write_def $::env(DEF)
