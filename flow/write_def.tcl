# DEF of a stage's database, for the tools that read no .odb
read_db $::env(STAGE_IN)
write_def $::env(OUT)
