# a database from the router, or a DEF with the LEF files that it needs
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL database      $database is missing"
  exit 1
}
if {[string match *.def $database]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set level [$block getName]
puts "INFO level         $level from $database"
