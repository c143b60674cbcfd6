# Wires routed by eco/held_route.py, encoded again into this database
#
# The file lists each routed net's wire as the wire decoder gave it:
#   release NAME                      a routed net that new cells block: its
#                                     wires are dropped here, and routed
#                                     again further on in the file
#   net NAME
#   path LAYER TYPE [RULE]            a new path (RULE: a non-default rule)
#   junction ID LAYER TYPE [RULE]     a new path from an earlier point or via
#   short ID LAYER TYPE [RULE]        the same, as a short
#   vwire ID LAYER TYPE [RULE]        the same, as a virtual wire
#   point ID X Y | point_ext ID X Y EXT
#   tech_via ID NAME | via ID NAME    a via at the current point
#   rect DX1 DY1 DX2 DY2              a patch about the current point
#   end
# IDs are the decoder's; each one is mapped to the id that the encoder gives
# here, since a junction names an earlier point by its id.

proc eco_read_wires {block file} {
  set tech [[$block getDataBase] getTech]
  set in [open $file r]
  set nets 0
  set released {}
  set line_number 0
  set encoder ""
  while {[gets $in line] >= 0} {
    incr line_number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [split $line " "]
    set op [lindex $words 0]
    set where "eco1: $file line $line_number"
    if {$op eq "release"} {
      if {$encoder ne ""} {
        error "$where: release inside a net"
      }
      set name [lindex $words 1]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "$where: no routed net $name to release"
      }
      odb::dbWire_destroy [$net getWire]
      lappend released $name
      continue
    }
    if {$op eq "net"} {
      set name [lindex $words 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$where: no net $name in this database"
      }
      if {[$net getWire] ne "NULL"} {
        error "$where: $name has wires already"
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      array unset ids
      continue
    }
    if {$encoder eq ""} {
      error "$where: $op outside a net"
    }
    switch -- $op {
      path - junction - short - vwire {
        if {$op eq "path"} {
          lassign $words - layer_name type rule_name
        } else {
          lassign $words - id layer_name type rule_name
          if {![info exists ids($id)]} {
            error "$where: junction $id names no earlier point"
          }
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "$where: no layer $layer_name"
        }
        set rule {}
        if {$rule_name ne ""} {
          set ndr [$block findNonDefaultRule $rule_name]
          if {$ndr eq "NULL"} {
            error "$where: no non-default rule $rule_name"
          }
          set rule [$ndr getLayerRule $layer]
          if {$rule eq "NULL"} {
            error "$where: rule $rule_name has no width on $layer_name"
          }
        }
        switch -- $op {
          path     { $encoder newPath $layer $type {*}$rule }
          junction { $encoder newPath $ids($id) $type {*}$rule }
          short    { $encoder newPathShort $ids($id) $layer $type {*}$rule }
          vwire    { $encoder newPathVirtualWire $ids($id) $layer $type {*}$rule }
        }
      }
      point {
        lassign $words - id x y
        set ids($id) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $words - id x y ext
        set ids($id) [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $words - id via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          error "$where: no technology via $via_name"
        }
        set ids($id) [$encoder addTechVia $via]
      }
      via {
        lassign $words - id via_name
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          error "$where: no via $via_name in this database"
        }
        set ids($id) [$encoder addVia $via]
      }
      rect {
        lassign $words - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      end {
        $encoder end
        set encoder ""
        incr nets
      }
      default {
        error "$where: unknown operation $op"
      }
    }
  }
  close $in
  if {$encoder ne ""} {
    error "eco1: $file ends inside a net"
  }
  if {$nets == 0} {
    error "eco1: $file holds no net"
  }
  foreach name $released {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco1: released net $name has no wires from the held route"
    }
  }
  puts "eco1: wires of $nets nets copied from the held route, [llength $released] of them released by it"
  return $nets
}
