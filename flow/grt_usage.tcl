# Global route usage against capacity, from the router's gcell grid in a database, summed in
# 10 um bins for each signal layer and for M2 to M7 together. Used to judge a placement at global
# route before the detailed router runs.
#
#   DATABASE=build/flow/7_grt.odb OUT=usage.txt openroad -exit -no_splash flow/grt_usage.tcl
#
# Writes OUT: a header line with the layers, then one line a bin "x y usage capacity" for each
# layer and for the total, and prints the 20 fullest bins. A database without a routed gcell grid
# stops it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "$::env(DATABASE) has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
  error "$::env(DATABASE): gcell grid has no cells"
}
set bin [expr {10 * $micron}]
set layers {M2 M3 M4 M5 M6 M7}
set total_capacity 0
foreach name $layers {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set bx [expr {int([lindex $xs $i]) / $bin}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set by [expr {int([lindex $ys $j]) / $bin}]
      set key "$bx $by"
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      dict incr cap $name,$key [expr {int($capacity)}]
      dict incr use $name,$key [expr {int($usage)}]
      dict incr cap all,$key [expr {int($capacity)}]
      dict incr use all,$key [expr {int($usage)}]
      incr total_capacity [expr {int($capacity)}]
    }
  }
}
if {$total_capacity == 0} {
  error "$::env(DATABASE): gcell grid has no capacity, the database was not globally routed"
}
set out [open $::env(OUT) w]
puts $out "# layer x_um y_um usage capacity (gcell grid of $::env(DATABASE), 10 um bins)"
set ratios {}
dict for {key capacity} $cap {
  lassign [split $key ,] name where
  lassign $where bx by
  set usage [dict get $use $key]
  puts $out [format "%s %d %d %d %d" $name [expr {$bx * 10}] [expr {$by * 10}] $usage $capacity]
  if {$name eq "all" && $capacity > 0} {
    lappend ratios [list [expr {double($usage) / $capacity}] [expr {$bx * 10}] [expr {$by * 10}]]
  }
}
close $out
puts "grt_usage: fullest 10 um bins, M2 to M7 together (x, y, usage / capacity):"
foreach entry [lrange [lsort -real -decreasing -index 0 $ratios] 0 19] {
  lassign $entry ratio x y
  puts [format "  %3d %3d  %.3f" $x $y $ratio]
}
