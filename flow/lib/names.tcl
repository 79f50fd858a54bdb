# NET NAMES
# insert_buffer numbers a buffer and its output net alike. A Verilog netlist can't hold a cell and a wire of one name, and in a SPEF the nodes of such a net read as pins of the cell, so its parasitics are lost. Such nets take a suffix, before extraction and again in the session that reads the SPEF.
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
