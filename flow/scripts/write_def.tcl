# DEF of a stage's database, for pictures and outside tools
read_db $::env(DATABASE)
write_def $::env(DEF)
