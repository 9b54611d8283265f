read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst $::env(REMOVE)]
if {$inst eq "NULL"} {
  error "spares_test: no $::env(REMOVE) in $::env(DATABASE)"
}
# A spare and its tie net are dont_touch, so odb refuses the removal until both are released.
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(OUT)
