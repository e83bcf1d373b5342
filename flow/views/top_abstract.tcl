# ROUTED TOP
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY PINS
# The DEF gives the supply pins on the M9 straps only. The M8 straps are added to them, and the straps and their
# vias leave the wiring, so that M8 and M9 show as pins and not as obstructions over the whole outline.
set supply_layers {M8 M9}
foreach name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] ni $supply_layers} {
        continue
      }
      if {![$box isVia] && [$layer getName] ne "M9"} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      odb::dbSBox_destroy $box
    }
  }
}

# OBSTRUCTIONS
# Signals route on M1 to M7, so these and the implant layers are blocked over the whole outline.
set die [$block getDieArea]
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "IMPLANT" || ([$layer getType] eq "ROUTING" && $level <= $top_signal_level)} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef $::env(VIEWS_LEF)
