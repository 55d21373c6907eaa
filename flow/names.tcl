# Verilog keeps nets and instances in one namespace, and the placement's fanout trees give each
# buffer and its output net the same name, which stops Yosys on the written netlist. In SPEF such a
# net's nodes (NAME:INDEX) read as pins of the instance, so that their parasitics are lost
# (STA-1652). Such a net takes a suffix; the extraction, closing and final stages rename alike.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  return $renamed
}
