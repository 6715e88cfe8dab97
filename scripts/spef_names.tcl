# The SPEF reader of OpenROAD finds no flat instance or net whose name holds
# the hierarchy divider, and the layout's names hold "/" from the kept
# hierarchy of synthesis. Both the session that writes the SPEF and the one
# that reads it therefore rename them the same way first.
set spef_divider_token _DIV_

proc rename_for_spef {block} {
  global spef_divider_token
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $spef_divider_token $name] >= 0} {
      error "spef_names: $name already holds $spef_divider_token"
    }
    if {[string first / $name] >= 0} {
      $object rename [string map [list / $spef_divider_token] $name]
    }
  }
}

proc name_from_spef {name} {
  global spef_divider_token
  return [string map [list $spef_divider_token /] $name]
}
