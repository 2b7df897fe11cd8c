# Held clock wire destroyed after routing

# Destroys the wire of CASE_NET, a net that the routing of changed nets must hold, in a copy of
# its output, so that scripts/check_held_wires.py has a net to list.
read_db $::env(CASE_DATABASE)
set net [[ord::get_db_block] findNet $::env(CASE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "$::env(CASE_NET) has no wire in $::env(CASE_DATABASE)"
}
odb::dbWire_destroy [$net getWire]
puts "Bad input: wire of $::env(CASE_NET) destroyed"
write_db $::env(CASE_OUTPUT)
