# Banned masters of the generator's list that the block uses, by count. Every
# one of them must have a rule in the ECO settings.
proc banned_masters {block listing} {
  global replacements resizes
  set banned {}
  set file [open $listing]
  foreach line [split [read $file] \n] {
    if {[llength $line] > 0} {
      lappend banned [lindex $line 0]
    }
  }
  close $file
  if {[llength $banned] == 0} {
    error "no banned cell listed in $listing"
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict incr used $master
    }
  }
  foreach master [dict keys $used] {
    if {![dict exists $replacements $master] && ![dict exists $resizes $master]} {
      error "no replacement for the banned master $master"
    }
  }
  return [list $banned $used]
}

proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# Swaps every banned instance by its rule: {changed instances, removed, added, resized}.
proc replace_banned {block banned} {
  global replacements resizes
  set db [ord::get_db]
  set changed {}
  set added 0
  set removed 0
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} {
      continue
    }
    if {[dict exists $resizes $master]} {
      $inst swapMaster [$db findMaster [dict get $resizes $master]]
      lappend changed $inst
      incr resized
      continue
    }

    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [dict get $replacements $master] output recipe
    if {![dict exists $pins $output]} {
      error "$name ($master) drives no net"
    }
    odb::dbInst_destroy $inst
    incr removed

    set nets [dict create out [dict get $pins $output]]
    set index 0
    foreach step $recipe {
      set new_master [$db findMaster [lindex $step 0]]
      set new [odb::dbInst_create $block $new_master ${name}_eco$index]
      if {$status ne "NONE"} {
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
      }
      lappend changed $new
      incr added
      incr index

      set net_names [lrange $step 1 end]
      set pin_names [concat [signal_pins $new_master OUTPUT] [signal_pins $new_master INPUT]]
      foreach pin $pin_names net_name $net_names {
        if {[string match in:* $net_name]} {
          set source [string range $net_name 3 end]
          if {![dict exists $pins $source]} {
            error "$name ($master) has no net on $source"
          }
          set net [dict get $pins $source]
        } elseif {[dict exists $nets $net_name]} {
          set net [dict get $nets $net_name]
        } else {
          set net [odb::dbNet_create $block ${name}_eco_$net_name]
          dict set nets $net_name $net
        }
        [$new findITerm $pin] connect $net
      }
    }
  }
  return [list $changed $removed $added $resized]
}
