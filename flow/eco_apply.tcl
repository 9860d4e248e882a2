# the timing ECO's swaps after its second detailed route, made on the routed database that it wrote
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swaps [open $::env(ECO_SWAPS)]
foreach line [split [read $swaps] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 991 "swap list names $name or $master_name, which the database does not hold"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 992 "$count swaps after the second detailed route"
write_db $::env(ECO_OUT)
