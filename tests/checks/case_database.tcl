# Channel case database from LEF and DEF

read_lef $::env(CASE_LEF)
read_def $::env(CASE_DEF)
write_db $::env(CASE_DATABASE)
puts "case_database: wrote $::env(CASE_DATABASE)"
