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
