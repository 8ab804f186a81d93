# The top's own clock buffers share their names with the nets they drive, which Yosys and the SPEF
# reader take for one object. Each such net is renamed as the routed database is read, before the
# final database, netlist and parasitics are written.
rename read_db read_db_in_flow
proc read_db {args} {
  read_db_in_flow {*}$args
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "renamed $renamed nets that shared an instance's name"
}

source flow/finish.tcl
