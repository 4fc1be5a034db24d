# Tile and SRAM placement

source $::env(TOP_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]

# Find the tiles by master, and each one's phase by its generate index
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lin_tile"} {
    if {![regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> phase]} {
      utl::error FLW 930 "No phase in tile name [$inst getName]"
    }
    dict set tiles $phase $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[dict size $tiles] != 16 || [llength $srams] != 3} {
  utl::error FLW 931 "Found [dict size $tiles] tiles and [llength $srams] SRAMs, expected 16 and 3"
}

# Place the tiles. Those above the centre row are mirrored, so that the pins on
# their north edge face the centre. place_macro keeps the pins on their tracks.
dict for {phase inst} $tiles {
  lassign [dict get $tile_places $phase] column row
  set orientation [expr {$row > 3 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [lmap value [dict get $tile_origins $phase] {um $value}]
}

# Place the SRAMs west to east in the order of their names, pins to the west
set names [lsort [lmap inst $srams {$inst getName}]]
foreach name $names place $sram_places {
  place_macro -macro_name $name -orientation R0 -location [lmap value $place {um $value}]
}

# The tap step cuts the rows MACRO_ROWS_HALO_X and _Y around every macro, which
# keeps cells off their edges.
utl::info FLW 932 "Placed 16 tiles and 3 SRAMs"
