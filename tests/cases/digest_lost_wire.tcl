# The routed wire of one signal net removed
read_db $::env(CASE_INPUT)
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    break
  }
}
puts "wire of net [$net getName] removed"
odb::dbWire_destroy [$net getWire]
write_db $::env(CASE_OUTPUT)
