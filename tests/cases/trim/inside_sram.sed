# expect: ^Error: .*trim: trim_buffer[0-9]+ placed [0-9.]+ um from its planned point, over the limit of 8\.16 um
/^proc free_site /a\
  set box [[[ord::get_db_block] findInst u_slot_map2.u_macro] getBBox]\
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] R0]
