# Items are {object x y}. A set is halved across its longer side until each
# part holds at most the limit, and the cut keeps the parts even.
proc place_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set parts [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [place_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [place_groups [lrange $sorted $cut end] $limit]]
}

# The mean place of a group of items.
proc place_center {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
  return [list $x $y]
}
