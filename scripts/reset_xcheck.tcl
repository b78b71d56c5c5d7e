# Reset X-check, netlist side: the Verilog of one level's database

if {![file exists $::env(DB)]} {
  puts "reset-xcheck: FAIL no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
write_verilog $::env(NETLIST_OUT)
exit 0
