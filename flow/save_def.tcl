# Write a stage database as DEF

read_db $::env(CCF_ODB)
write_def $::env(CCF_DEF)
