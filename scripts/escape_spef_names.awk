# Escapes the slash in every name of a SPEF's name map and sets the divider
# to /, so that a reader of a flat netlist or database whose names hold a
# slash (u_spine_stage_0/_076_) takes each name whole and not as a path.
/^\*NAME_MAP/ { names = 1 }
/^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)/ { names = 0 }
/^\*DIVIDER/ { print "*DIVIDER /"; next }
names && /^\*[0-9]+ / {
  split_at = index($0, " ")
  name = substr($0, split_at + 1)
  gsub(/\\\//, "/", name)
  gsub(/\//, "\\/", name)
  print substr($0, 1, split_at) name
  next
}
{ print }
