# Check reporting

set passed 0
set failed 0

# Run one check, and count a check that cannot run as failed
proc check { name body } {
  global passed failed
  if { [catch { uplevel 1 $body } result] } {
    puts [format "FAIL  %-24s cannot run: %s" $name $result]
    incr failed
    return
  }
  lassign $result ok figure
  if { $ok } {
    puts [format "PASS  %-24s %s" $name $figure]
    incr passed
  } else {
    puts [format "FAIL  %-24s %s" $name $figure]
    incr failed
  }
}

proc finish { } {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file { variable } {
  set file [need_env $variable]
  if { ![file readable $file] } {
    error "$variable names $file, which cannot be read"
  }
  return $file
}

# Load the flow settings that ORFS wrote with 'make vars'
proc read_settings { file } {
  set stream [open $file]
  set count 0
  while { [gets $stream line] >= 0 } {
    # Take each value as written but for its FLOW_HOME, since some carry quotes that Tcl cannot parse
    if { [regexp {^set env\((\w+)\) "(.*)"$} $line -> name value] } {
      set ::env($name) [string map [list {$::env(FLOW_HOME)} $::env(FLOW_HOME)] $value]
      incr count
    }
  }
  close $stream
  if { $count == 0 } {
    error "$file holds no flow settings"
  }
  puts "Read $count flow settings from $file"
}

# Name a few examples after a figure
proc some { names } {
  if { [llength $names] == 0 } {
    return ""
  }
  return ": [join [lrange $names 0 4] {, }][expr { [llength $names] > 5 ? " ..." : "" }]"
}
