# WIRE PIECES
# A piece is a dict with its kind (segment, via or patch), its shapes as {layer x1 y1 x2 y2}, and
# what the encoder needs to write it again.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set type ""
  set rule NULL
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule NULL
      set point {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension ""
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $point] == 0} {
        set point [list $x $y $extension]
      } elseif {$x == [lindex $point 0] && $y == [lindex $point 1]} {
        if {$extension ne ""} {
          lset point 2 $extension
        }
      } else {
        set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
        set next [list $x $y $extension]
        lappend pieces [dict create kind segment layer $layer type $type rule $rule \
          from $point to $next shapes [list [segment_shape [$layer getName] $point $next $width]]]
        set point $next
      }
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {[llength $point] == 0} {
        utl::error FLW 1045 "ECO trim: a via of [$net getName] has no point"
      }
      lassign $point x y
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set shapes {}
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend pieces [dict create kind via layer $layer type $type rule $rule via $via \
        tech [expr {$op == $odb::dbWireDecoder_TECH_VIA}] point [list $x $y] shapes $shapes]
      set layer [$decoder getLayer]
      set point [list $x $y ""]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[llength $point] == 0} {
        utl::error FLW 1045 "ECO trim: a patch of [$net getName] has no point"
      }
      lassign $point x y
      # The decoder's getRect takes references, which Tcl cannot pass, so the offsets are read
      # from the wire's own data after the patch's opcode.
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      lappend pieces [dict create kind patch layer $layer type $type rule $rule point [list $x $y] \
        offsets [list $dx1 $dy1 $dx2 $dy2] \
        shapes [list [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]]
    } else {
      utl::error FLW 1045 "ECO trim: [$net getName] has a wire operation ($op) that the trim does not read"
    }
  }
  return $pieces
}

# The extension at a point is half the width unless the wire gives its own
proc segment_shape {layer from to width} {
  lassign $from x1 y1 extension1
  lassign $to x2 y2 extension2
  set half [expr {$width / 2}]
  if {$extension1 eq ""} { set extension1 $half }
  if {$extension2 eq ""} { set extension2 $half }
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
  }
  if {$y1 == $y2} {
    return [list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y2 + $half}]]
  }
  return [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x2 + $half}] [expr {$y2 + $extension2}]]
}

# PIN SHAPES
# One terminal for each pin of the net, with every shape of that pin.
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [list [$bterm getName] $shapes]
  }
  return $terminals
}

# CONTACT GRAPH
# A segment or patch is one vertex and a via two, its bottom and its top joined by its cut, so
# that a via left between two pieces of one layer does not count as a path. The terminals follow
# the pieces. Two shapes on one layer touch when they overlap or abut along a length; shapes that
# meet only at a corner do not.
proc contact_graph {pieces terminals} {
  set owners {}
  set piece_vertices {}
  set by_layer [dict create]
  set links {}
  set index 0
  foreach piece $pieces {
    set groups [list [dict get $piece shapes]]
    if {[dict get $piece kind] eq "via"} {
      set via [dict get $piece via]
      set groups {}
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        lappend groups [lsearch -all -inline -index 0 [dict get $piece shapes] $layer]
      }
      lappend links [list [llength $owners] [expr {[llength $owners] + 1}]]
    }
    set own {}
    foreach group $groups {
      foreach shape $group {
        lassign $shape layer x1 y1 x2 y2
        dict lappend by_layer $layer [list $x1 $y1 $x2 $y2 [llength $owners]]
      }
      lappend own [llength $owners]
      lappend owners $index
    }
    lappend piece_vertices $own
    incr index
  }
  set terminal_vertices {}
  foreach terminal $terminals {
    foreach shape [lindex $terminal 1] {
      lassign $shape layer x1 y1 x2 y2
      dict lappend by_layer $layer [list $x1 $y1 $x2 $y2 [llength $owners]]
    }
    lappend terminal_vertices [llength $owners]
    lappend owners -1
  }

  set neighbors [lrepeat [llength $owners] {}]
  foreach link $links {
    lassign $link a b
    lset neighbors $a end+1 $b
    lset neighbors $b end+1 $a
  }
  dict for {layer shapes} $by_layer {
    set shapes [lsort -integer -index 0 $shapes]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] ax1 ay1 ax2 ay2 a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] bx1 by1 bx2 by2 b
        if {$bx1 > $ax2} break
        if {$a == $b || $by1 > $ay2 || $ay1 > $by2} continue
        if {min($ax2, $bx2) == max($ax1, $bx1) && min($ay2, $by2) == max($ay1, $by1)} continue
        if {$b ni [lindex $neighbors $a]} {
          lset neighbors $a end+1 $b
          lset neighbors $b end+1 $a
        }
      }
    }
  }
  return [dict create owners $owners pieces $piece_vertices terminals $terminal_vertices neighbors $neighbors]
}

# BLOCKS
# Biconnected blocks of the graph restricted to the vertices in use, each a list of vertices.
# Iterative, because a long net goes deeper than Tcl's recursion limit.
proc graph_blocks {neighbors in_use} {
  set blocks {}
  set time 0
  foreach root [lsort -integer [dict keys $in_use]] {
    if {[info exists discovered($root)]} continue
    set discovered($root) $time
    set low($root) $time
    incr time
    set stack [list [list $root -1 0]]
    set edges {}
    set alone 1
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] vertex parent index
      set around [lindex $neighbors $vertex]
      if {$index < [llength $around]} {
        lset stack end 2 [expr {$index + 1}]
        set next [lindex $around $index]
        if {![dict exists $in_use $next]} continue
        set alone 0
        if {![info exists discovered($next)]} {
          set discovered($next) $time
          set low($next) $time
          incr time
          lappend edges [list $vertex $next]
          lappend stack [list $next $vertex 0]
        } elseif {$next != $parent && $discovered($next) < $discovered($vertex)} {
          lappend edges [list $vertex $next]
          set low($vertex) [expr {min($low($vertex), $discovered($next))}]
        }
        continue
      }
      set stack [lrange $stack 0 end-1]
      if {$parent < 0} continue
      set low($parent) [expr {min($low($parent), $low($vertex))}]
      if {$low($vertex) >= $discovered($parent)} {
        set members [dict create]
        while {1} {
          set edge [lindex $edges end]
          set edges [lrange $edges 0 end-1]
          dict set members [lindex $edge 0] 1
          dict set members [lindex $edge 1] 1
          if {$edge eq [list $parent $vertex]} break
        }
        lappend blocks [dict keys $members]
      }
    }
    if {$alone} {
      lappend blocks [list $root]
    }
  }
  return $blocks
}

# PIECES IN USE
# A piece is kept when it lies on a path between two terminals: blocks of the block tree that hold
# no terminal and hang on at most one other block are dropped until none is left, and a via needs
# both its sides. Patches carry no connection and are kept when they touch a kept piece, directly
# or through other patches.
proc kept_pieces {pieces graph} {
  set owners [dict get $graph owners]
  set neighbors [dict get $graph neighbors]
  set in_use [dict create]
  for {set vertex 0} {$vertex < [llength $owners]} {incr vertex} {
    set owner [lindex $owners $vertex]
    if {$owner < 0 || [dict get [lindex $pieces $owner] kind] ne "patch"} {
      dict set in_use $vertex 1
    }
  }
  set blocks [graph_blocks $neighbors $in_use]
  set memberships [lrepeat [llength $owners] 0]
  foreach block $blocks {
    foreach vertex $block {
      lset memberships $vertex [expr {[lindex $memberships $vertex] + 1}]
    }
  }
  set alive [lrepeat [llength $blocks] 1]
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < [llength $blocks]} {incr index} {
      if {![lindex $alive $index]} continue
      set block [lindex $blocks $index]
      set shared 0
      set terminal 0
      foreach vertex $block {
        if {[lindex $owners $vertex] < 0} { set terminal 1 }
        if {[lindex $memberships $vertex] > 1} { incr shared }
      }
      if {$terminal || $shared > 1} continue
      lset alive $index 0
      foreach vertex $block {
        lset memberships $vertex [expr {[lindex $memberships $vertex] - 1}]
      }
      set changed 1
    }
  }

  set kept {}
  foreach own [dict get $graph pieces] {
    set flag 1
    foreach vertex $own {
      if {[lindex $memberships $vertex] == 0} { set flag 0 }
    }
    lappend kept $flag
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {[lindex $kept $index] || [dict get [lindex $pieces $index] kind] ne "patch"} continue
      foreach next [lindex $neighbors [lindex [dict get $graph pieces] $index 0]] {
        set owner [lindex $owners $next]
        if {$owner >= 0 && [lindex $kept $owner]} {
          lset kept $index 1
          set changed 1
          break
        }
      }
    }
  }
  return $kept
}

# SEGMENT SPANS
# The part of a kept segment's centre line that its contacts need: a via or a crossing segment
# needs its centre, any other contact the length that it overlaps. Returns the segment's ends
# {start end} and the span {low high}, both along the segment.
proc segment_span {pieces terminals graph kept index} {
  set owners [dict get $graph owners]
  set piece [lindex $pieces $index]
  lassign [dict get $piece from] x1 y1
  lassign [dict get $piece to] x2 y2
  set axis [expr {$y1 == $y2 ? 0 : 1}]
  set start [expr {min([lindex [list $x1 $y1] $axis], [lindex [list $x2 $y2] $axis])}]
  set end [expr {max([lindex [list $x1 $y1] $axis], [lindex [list $x2 $y2] $axis])}]
  lassign [lindex [dict get $piece shapes] 0] layer own_x1 own_y1 own_x2 own_y2
  set own_low [lindex [list $own_x1 $own_y1] $axis]
  set own_high [lindex [list $own_x2 $own_y2] $axis]
  set low ""
  set high ""
  foreach next [lindex [dict get $graph neighbors] [lindex [dict get $graph pieces] $index 0]] {
    set owner [lindex $owners $next]
    set needed {}
    if {$owner >= 0} {
      if {![lindex $kept $owner]} continue
      set other [lindex $pieces $owner]
      set shapes [dict get $other shapes]
      if {[dict get $other kind] eq "via"} {
        set centre [lindex [dict get $other point] $axis]
        set needed [list $centre $centre]
      } elseif {[dict get $other kind] eq "segment"} {
        lassign [dict get $other from] other_x1 other_y1
        lassign [dict get $other to] other_x2 other_y2
        if {($other_y1 == $other_y2 ? 0 : 1) != $axis} {
          set centre [lindex [list $other_x1 $other_y1] $axis]
          set needed [list $centre $centre]
        }
      }
    } else {
      set shapes [lindex $terminals [lsearch -exact [dict get $graph terminals] $next] 1]
    }
    if {[llength $needed] == 0} {
      foreach shape $shapes {
        lassign $shape other_layer other_x1 other_y1 other_x2 other_y2
        if {$other_layer ne $layer} continue
        set overlap_low [expr {max($own_low, [lindex [list $other_x1 $other_y1] $axis])}]
        set overlap_high [expr {min($own_high, [lindex [list $other_x2 $other_y2] $axis])}]
        if {$overlap_low <= $overlap_high} {
          lappend needed $overlap_low $overlap_high
        }
      }
    }
    foreach position $needed {
      set position [expr {min(max($position, $start), $end)}]
      if {$low eq "" || $position < $low} { set low $position }
      if {$high eq "" || $position > $high} { set high $position }
    }
  }
  return [list $start $end $low $high]
}

# PINS NOT REACHED
# The pins that the wire does not join to the first pin. Patches join nothing.
proc unreached_pins {pieces terminals graph} {
  set owners [dict get $graph owners]
  set first [lindex [dict get $graph terminals] 0]
  set reached [dict create $first 1]
  set queue [list $first]
  while {[llength $queue] > 0} {
    set vertex [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach next [lindex [dict get $graph neighbors] $vertex] {
      set owner [lindex $owners $next]
      if {[dict exists $reached $next]} continue
      if {$owner >= 0 && [dict get [lindex $pieces $owner] kind] eq "patch"} continue
      dict set reached $next 1
      lappend queue $next
    }
  }
  set unreached {}
  foreach terminal $terminals vertex [dict get $graph terminals] {
    if {![dict exists $reached $vertex]} {
      lappend unreached [lindex $terminal 0]
    }
  }
  return $unreached
}

# A net whose wire still joins all its pins, so that trimming it is enough
proc wire_joins_pins {net} {
  set pieces [wire_pieces $net]
  set terminals [net_terminals $net]
  return [expr {[llength [unreached_pins $pieces $terminals [contact_graph $pieces $terminals]]] == 0}]
}

# WIRE CHECK
# Faults of a net's wire: a pin that the wire does not join to the first pin, and a piece that
# lies on no path between pins or a segment that runs past its last contact, which both dangle.
proc wire_faults {net} {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    return [list "$name has no wire"]
  }
  set pieces [wire_pieces $net]
  set terminals [net_terminals $net]
  set graph [contact_graph $pieces $terminals]
  set kept [kept_pieces $pieces $graph]
  set faults {}
  foreach pin [unreached_pins $pieces $terminals $graph] {
    lappend faults "$name: pin $pin is not joined to [lindex $terminals 0 0]"
  }

  # Dangling pieces
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set piece [lindex $pieces $index]
    set kind [dict get $piece kind]
    set where [join [lindex [dict get $piece shapes] 0]]
    if {![lindex $kept $index]} {
      lappend faults "$name: $kind at $where lies on no path between pins"
    } elseif {$kind eq "segment"} {
      lassign [segment_span $pieces $terminals $graph $kept $index] start end low high
      if {$low != $start || $high != $end} {
        lappend faults "$name: segment at $where runs past its last contact"
      }
    }
  }
  return $faults
}

# TRIM
# Removes the pieces of a net's wire that lie on no path between its pins and shortens each
# segment to the span of its contacts. Returns the pieces removed as {segments vias patches}, the
# segments shortened and the length removed in database units.
proc trim_wire {net} {
  set pieces [wire_pieces $net]
  set terminals [net_terminals $net]
  set graph [contact_graph $pieces $terminals]
  set kept [kept_pieces $pieces $graph]
  set shortened 0
  set length 0

  # New ends, all found before the wire changes
  set ends [dict create]
  set dropped {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set piece [lindex $pieces $index]
    if {[dict get $piece kind] ne "segment"} continue
    lassign [dict get $piece from] x1 y1
    lassign [dict get $piece to] x2 y2
    if {![lindex $kept $index]} {
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      continue
    }
    lassign [segment_span $pieces $terminals $graph $kept $index] start end low high
    if {$low == $high} {
      # Its contacts all meet at one point, so it carries no connection of its own
      lappend dropped $index
      incr length [expr {$end - $start}]
    } elseif {$low != $start || $high != $end} {
      incr length [expr {($end - $start) - ($high - $low)}]
      incr shortened
    }
    dict set ends $index [list $low $high]
  }
  foreach index $dropped {
    lset kept $index 0
  }

  set removed [dict create segment 0 via 0 patch 0]
  foreach piece $pieces flag $kept {
    if {!$flag} {
      dict incr removed [dict get $piece kind]
    }
  }
  write_wire $net $pieces $kept $ends
  return [list [dict get $removed segment] [dict get $removed via] [dict get $removed patch] $shortened $length]
}

# WIRE WRITER
# Writes a net's wire again from its kept pieces, one path a piece, with each segment between the
# ends given for it {low high} along the segment.
proc write_wire {net pieces kept ends} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set piece [lindex $pieces $index]
    if {![lindex $kept $index]} continue
    if {[dict get $piece rule] eq "NULL"} {
      $encoder newPath [dict get $piece layer] [dict get $piece type]
    } else {
      $encoder newPath [dict get $piece layer] [dict get $piece type] [dict get $piece rule]
    }
    switch [dict get $piece kind] {
      segment {
        set from [dict get $piece from]
        set to [dict get $piece to]
        set axis [expr {[lindex $from 1] == [lindex $to 1] ? 0 : 1}]
        if {[lindex $from $axis] > [lindex $to $axis]} {
          lassign [list $to $from] from to
        }
        if {[dict exists $ends $index]} {
          lassign [dict get $ends $index] low high
          lset from $axis $low
          lset to $axis $high
        }
        foreach point [list $from $to] {
          lassign $point x y extension
          # The binding takes a third number as the extension, never as the property
          $encoder addPoint $x $y {*}$extension
        }
      }
      via {
        $encoder addPoint {*}[dict get $piece point]
        if {[dict get $piece tech]} {
          $encoder addTechVia [dict get $piece via]
        } else {
          $encoder addVia [dict get $piece via]
        }
      }
      patch {
        $encoder addPoint {*}[dict get $piece point]
        $encoder addRect {*}[dict get $piece offsets]
      }
    }
  }
  $encoder end
}
