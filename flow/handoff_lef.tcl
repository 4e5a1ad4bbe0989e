# Abstract of the final database

read_db $::env(DATABASE)
write_abstract_lef $::env(OUTPUT)
