# a list of database or timer objects in the order of their names. A Tcl
# handle spells the object's address (its bytes from the lowest), so a plain
# lsort of handles follows where the heap put each object, and that moves
# with the environment, the paths and the threads: in run r17 d the two far
# clock buffers of the first ECO round took each other's names, and every
# route after them differed (run record Release 1.2, section Repeatable build)
proc tcf_by_name { objects } {
  set named [dict create]
  foreach object $objects {
    if { [string match *_p_odb__* $object] } {
      dict set named [$object getName] $object
    } else {
      dict set named [get_full_name $object] $object
    }
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}
