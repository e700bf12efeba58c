read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster adrift_ce]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) defines no macro adrift_ce"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc box_line {kind name box} {
  global micron
  return [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $kind $name [[$box getTechLayer] getName] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# shapes as read, for check_views.py to judge
set out [open $::env(VIEWS_OUT) w]
puts $out [format "size\t%.4f\t%.4f" [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
puts $out "class\t[$master getType]"
foreach mterm [$master getMTerms] {
  puts $out "pin\t[$mterm getName]\t[$mterm getSigType]\t[$mterm getIoType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [box_line shape [$mterm getName] $box]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [box_line obstruction - $box]
}
close $out
