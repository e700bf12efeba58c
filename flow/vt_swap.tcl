# Setup repair by threshold voltage alone, for a routed database: each LVT cell on a path that misses
# setup at SS becomes its SLVT twin, which has the same outline and pins, so no wire has to move and
# the route stays as it is. The resizer's own setup repair also buffers, sizes and swaps pins, and
# each of those needs a new detailed route, which costs about as much as the route stage.
#
# Rounds: the worst path to each endpoint under the margin (ps) is read, and the LVT cells on it
# are swapped, until setup is met with the margin, no LVT cell is left on such a path, or the SLVT
# share reaches vt_swap_limit percent of the cells. Returns the number of cells swapped.
proc vt_swap_setup {{vt_swap_limit 25.0} {margin 0.0} {rounds 20}} {
  global slow
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set limit [expr {int($cells * $vt_swap_limit / 100.0)}]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates [dict create]
    set failing 0
    foreach path_end [find_timing_paths {*}$slow -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      incr failing
      foreach pin [[$path_end path] pins] {
        if {![$pin is_driver]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        # The clock tree keeps its cells, so that skew and hold stay as they are.
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regsub {_L$} $name {_SL} twin]} continue
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          dict set candidates [$inst getName] [list $inst $master]
        }
      }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "vt_swap round %d: setup %.1f ps, %d failing endpoints, %d LVT cells on their worst paths, %d SLVT of %d cells" \
      $round $worst $failing [dict size $candidates] $slvt $cells]
    if {$failing == 0 || [dict size $candidates] == 0} {
      break
    }
    # The worst paths come first, so that a swap cut short by the limit serves them.
    set room [expr {$limit - $slvt}]
    set count 0
    dict for {name pair} $candidates {
      if {$count >= $room} break
      lassign $pair inst master
      $inst swapMaster $master
      incr count
    }
    incr slvt $count
    incr swapped $count
    if {$count < [dict size $candidates]} {
      puts "vt_swap: stopped at $vt_swap_limit% SLVT"
      break
    }
  }
  return $swapped
}
