if {![info exists ::env(BMD_ODB)] || $::env(BMD_ODB) eq ""} {
  puts "FAIL BMD_ODB is not set"
  exit 1
}
read_db $::env(BMD_ODB)
set block [ord::get_db_block]

# HOLD BUFFERS BY WHAT THEY FEED
# Repair names its hold buffers hold*. A chain of them is followed from each macro input and each
# flop's scan input back to the first cell that is not one.
proc chain_length {iterm} {
  set count 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "hold*" [[$driver getInst] getName]]} break
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
  return $count
}

set total 0
set counts [dict create macro 0 scan 0]
set pins [dict create macro 0 scan 0]
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} {
    incr total
    continue
  }
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$master isBlock] && [[$iterm getMTerm] getName] ne "clk"} {
      set class macro
    } elseif {[string match "SDFH*" [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      set class scan
    } else {
      continue
    }
    set length [chain_length $iterm]
    dict incr counts $class $length
    if {$length} {
      dict incr pins $class
    }
  }
}
puts [format "%d hold buffers, %d before %d macro inputs, %d before %d scan inputs" $total \
  [dict get $counts macro] [dict get $pins macro] [dict get $counts scan] [dict get $pins scan]]

# LIMITS
# Release 1.1 holds the block to 4,500 hold buffers and its scan inputs to 1,500, half and a third
# of release 1.0's 8,997 and 4,472. BMD_HOLD_BUFFER_LIMITS gives the two, in that order.
if {[info exists ::env(BMD_HOLD_BUFFER_LIMITS)] && $::env(BMD_HOLD_BUFFER_LIMITS) ne ""} {
  if {![regexp {^(\d+) (\d+)$} $::env(BMD_HOLD_BUFFER_LIMITS) -> total_limit scan_limit]} {
    puts "FAIL BMD_HOLD_BUFFER_LIMITS is '$::env(BMD_HOLD_BUFFER_LIMITS)', not two counts"
    exit 1
  }
  set failed 0
  foreach {name count limit} [list "hold buffers" $total $total_limit \
      "hold buffers before scan inputs" [dict get $counts scan] $scan_limit] {
    set verdict [expr {$count <= $limit ? "PASS" : "FAIL"}]
    puts "$verdict $count $name, limit $limit"
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
}
