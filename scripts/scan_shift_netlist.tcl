# Gate netlist of a database for the scan shift simulation

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
read_db $database
write_verilog $netlist
puts "Scan shift: wrote $netlist from $database"
