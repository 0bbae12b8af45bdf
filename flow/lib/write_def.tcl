# DEF of a database

read_db $::env(IN)
write_def $::env(OUT)
puts "write_def: wrote $::env(OUT)"
