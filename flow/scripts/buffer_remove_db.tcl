# Remove a buffer by database edits
#
# The resizer's remove_buffers, in the router's incremental mode on a routed
# database, stops with GRT-0703 (no segment reaches the pin position) while
# it merges the two nets' routes: seen in the ECO revision's repair and in
# the post-route port alignment on fp9r2. Here the buffer's loads move to
# its input net, the buffer and its output net are deleted, and the input
# net is returned, so that the caller can unroute it; the router's
# incremental mode then routes it again as a changed net.
# Returns "" if the buffer drives a port, which is left alone.
proc ::buffer_remove_db {inst} {
  set in_iterm ""
  set out_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_iterm $iterm
    } elseif {[$iterm isInputSignal]} {
      set in_iterm $iterm
    }
  }
  if {$in_iterm eq "" || $out_iterm eq ""} {
    error "buffer_remove_db: [$inst getName] is not a buffer with one input and one output"
  }
  set in_net [$in_iterm getNet]
  set out_net [$out_iterm getNet]
  if {$in_net eq "NULL"} {
    error "buffer_remove_db: [$inst getName] has no input net"
  }
  if {$out_net eq "NULL"} {
    $in_iterm disconnect
    odb::dbInst_destroy $inst
    return [$in_net getName]
  }
  if {[llength [$out_net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $out_iterm} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  $in_iterm disconnect
  $out_iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

# A name for a new cell that no cell or net of the block has yet: prefix and
# the next free number. A repair run on a repaired database (fp9r6 on fp9r5)
# stopped when a leaf copy was given the name of an earlier one, since
# odb::dbInst_create returns NULL for a name in use.
proc ::fresh_name {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::fresh_name_next($prefix)]} {
    set ::fresh_name_next($prefix) 0
  }
  while {1} {
    set name "$prefix$::fresh_name_next($prefix)"
    incr ::fresh_name_next($prefix)
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL" \
          && [$block findNet "${name}_out"] eq "NULL"} {
      return $name
    }
  }
}
