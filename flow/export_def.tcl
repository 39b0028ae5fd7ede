# DEF of a saved stage, for the pictures and the checks
read_db $::env(DESIGN_DB)
write_def $::env(DESIGN_DEF)
