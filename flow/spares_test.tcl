read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst $::env(REMOVE)]
if {$inst eq "NULL"} {
  error "spares_test: no $::env(REMOVE) in $::env(DATABASE)"
}
odb::dbInst_destroy $inst
write_db $::env(OUT)
