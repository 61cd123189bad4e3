# Nets whose input pins see edges slower than a limit

proc eco_slow_nets {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set sta_net [get_nets -of_objects $pin]
    set net [$block findNet [get_full_name $sta_net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $nets $name] || $slew > [lindex [dict get $nets $name] 0]} {
      dict set nets $name [list $slew $sta_net]
    }
  }
  return $nets
}
