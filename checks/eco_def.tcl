# DEF sections for the ECO checks, read as text

proc def_open {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return [open $path]
}

# Components: name -> {master status x y orient}
proc def_components {path} {
  set file [def_open $path]
  set found {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+\d+} $line]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} { set inside 2; break }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master status x y orient]} {
      dict set found $name [list $master $status $x $y $orient]
    } elseif {[regexp {^\s*-\s} $line]} {
      close $file
      error "$path: unplaced or unread component line: $line"
    }
  }
  close $file
  if {$inside != 2 || [dict size $found] == 0} { error "$path: no COMPONENTS section" }
  return $found
}

# Special nets: name -> sorted list of their wire and via statements
proc def_special_nets {path} {
  set file [def_open $path]
  set found {}
  set inside 0
  set net ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^SPECIALNETS\s+\d+} $line]} { set inside 1 }
      continue
    }
    if {[string match "END SPECIALNETS*" $line]} { set inside 2; break }
    set text [string trim $line]
    if {[regexp {^-\s+(\S+)} $text -> name]} {
      set net $name
      dict set found $net {}
      continue
    }
    if {[regexp {^(\+\s+ROUTED|NEW)\s+(.*)$} $text -> kind shape]} {
      dict lappend found $net [regsub -all {\s+} [string trimright $shape " ;"] " "]
    }
  }
  close $file
  if {$inside != 2 || [dict size $found] == 0} { error "$path: no SPECIALNETS section" }
  dict for {name shapes} $found { dict set found $name [lsort $shapes] }
  return $found
}

proc def_line {path pattern} {
  set file [def_open $path]
  while {[gets $file line] >= 0} {
    if {[regexp $pattern $line]} {
      close $file
      return [string trim $line]
    }
  }
  close $file
  error "$path: no line like $pattern"
}

proc fill_master {master} {
  regexp {__(fill|decap)_} $master
}
