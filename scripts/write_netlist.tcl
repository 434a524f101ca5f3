set odb $::env(ODB)
set netlist $::env(NETLIST)

if {![file exists $odb]} {
  puts stderr "write_netlist: missing $odb"
  exit 1
}
# The database holds its own technology and cell views, so no LEF is read
read_db $odb
file mkdir [file dirname $netlist]
write_verilog $netlist
