read_db $::env(FCTX_ODB)
set block [ord::get_db_block]

# SUPPLY STRAPS
# M8 and M9 hold only the supply straps, which the abstract gives as the
# supply pins. Their shapes are taken out of the grid in memory, so that
# those layers are not blocked over the whole die as the layers in use are.
set pin_layers $::env(FCTX_SUPPLY_PIN_LAYERS)
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $pin_layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  error "views_lef: no supply shapes on $pin_layers"
}

write_abstract_lef -bloat_occupied_layers $::env(FCTX_LEF)
puts "views_lef: $::env(FCTX_LEF), $removed strap and via shapes on $pin_layers left to the supply pins"
