# DEF of a saved layout

read_db $::env(CHECK_DB)
write_def $::env(CHECK_DEF)
puts "write_def: [llength [[ord::get_db_block] getInsts]] instances into $::env(CHECK_DEF)"
