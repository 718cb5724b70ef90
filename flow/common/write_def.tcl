# Writes a stage's database as DEF, for pictures of stages before routing.
read_db $::env(ODB)
write_def $::env(DEF)
