# A placed database as DEF, for the picture and the early sign-off run
read_db $::env(ODB)
write_def $::env(DEF)
