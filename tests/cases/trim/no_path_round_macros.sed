# expect: ^Error: .*trim: trim_buffer[0-9]+ placed [0-9.]+ um from its planned point, over the limit of 8\.16 um
# a planned point inside a macro is kept, so the nearest free site lies at the macro's edge
/^proc macro_at /a\
  return {}
