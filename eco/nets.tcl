# Every pin of a net, with its cell's master, place and orientation. A net
# whose signature differs from the frozen one is routed again.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc write_signatures {block path} {
  set file [open $path w]
  dict for {name pins} [net_signatures $block] {
    puts $file [list $name $pins]
  }
  close $file
}

proc read_signatures {path} {
  set file [open $path]
  set signatures [dict create]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set signatures {*}$line
    }
  }
  close $file
  return $signatures
}

# Instances of the frozen design by name, with master and place.
proc write_instances {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  close $file
}

proc read_instances {path} {
  set file [open $path]
  set instances [dict create]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 4} {
      dict set instances [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  return $instances
}
