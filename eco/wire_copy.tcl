# NET WIRES AS TEXT
# The detailed router writes each segment and via as a path of its own, so paths, points, vias,
# patches, rules and pin references are enough; a junction or a short stops the copy.
proc wire_text {net} {
  set lines [list [list net [$net getName]]]
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend lines [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend lines [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend lines [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend lines [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        # getRect has no Tcl binding: the patch's four offsets follow its opcode in the wire's data
        set index [$decoder getJunctionId]
        lappend lines [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set last [lindex $lines end]
        if {[lindex $last 0] ne "path"} {
          error "wire of [$net getName]: a rule that follows no path"
        }
        lset lines end [linsert $last end [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      12 {
        break
      }
      default {
        error "wire of [$net getName]: decoder op $op is not copied"
      }
    }
  }
  lappend lines end
  return [join $lines "\n"]
}

# Reads text that wire_text wrote and gives each net its wire. Returns the nets' names.
proc text_to_wires {block text} {
  set tech [[$block getDataBase] getTech]
  set names {}
  set encoder ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    set words [lassign $line op]
    switch -- $op {
      net {
        set net [$block findNet [lindex $words 0]]
        if {$net eq "NULL"} {
          error "no net [lindex $words 0] for its wire"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        lappend names [$net getName]
      }
      path {
        lassign $words layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule $rule_name]
          }
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}$words
      }
      via {
        set via [$block findVia [lindex $words 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $words 0] in the block"
        }
        $encoder addVia $via
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $words 0]]
      }
      rect {
        $encoder addRect {*}$words
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $words 0]] findITerm [lindex $words 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $words 0]]
      }
      end {
        $encoder end
        set encoder ""
      }
      default {
        error "wire text: '$line' is not understood"
      }
    }
  }
  if {$encoder ne ""} {
    error "wire text ends inside a net"
  }
  return $names
}

# HELD WIRES
# A net's wire becomes special wiring of the same shapes, vias and patches included.
proc wire_to_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }

  # The path iterator leaves out patches, so they are read from the decoder at their path's point
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set point ""
      }
      4 {
        set point [$decoder getPoint]
      }
      5 {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      6 - 7 {
        set point ""
      }
      8 {
        if {$point eq ""} {
          error "wire of [$net getName]: a patch that follows no point"
        }
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        lassign $point x y
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# SESSION FROM A DEF
# Reads the kit's and the macros' LEF and the DEF that the variable def names, once every variable
# in names is set.
proc read_session {def names} {
  foreach name [concat $def $names] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "ERROR $name is not set"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env($def)
}
