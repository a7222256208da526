# Inputs and verdicts of the hand-off scripts: a missing input stops the session with its name

proc need_env { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "FAIL missing input: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

proc need_file { variable } {
  set path [need_env $variable]
  if { ![file readable $path] || [file size $path] == 0 } {
    puts "FAIL missing input: $variable = $path is missing or empty"
    exit 1
  }
  return $path
}

proc need_files { variable } {
  set paths [need_env $variable]
  foreach path $paths {
    if { ![file readable $path] || [file size $path] == 0 } {
      puts "FAIL missing input: $path (from $variable) is missing or empty"
      exit 1
    }
  }
  return $paths
}

set failures 0
proc verdict { check ok detail } {
  puts [format "%-4s %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $check $detail]
  if { !$ok } { incr ::failures }
}

# A count, with the first few names
proc few { items } {
  if { ![llength $items] } { return none }
  return "[llength $items] ([lrange $items 0 3])"
}
