# Writes the command list of the OpenROAD that runs this script: every command in every namespace,
# the usage of each command that declares one, and the options that each procedure's body names. scripts/check_openroad_commands.py reads it.
#   openroad -exit -no_splash scripts/openroad_commands.tcl   (with OPENROAD_COMMANDS naming the file)

proc list_commands {ns out} {
  foreach name [info commands ${ns}::*] {
    puts $out "cmd [string trimleft $name :]"
    # a command imported from another namespace
    set origin [namespace origin $name]
    if {$origin ne $name} {
      puts $out "alias [string trimleft $name :] [string trimleft $origin :]"
    }
  }
  # the options that a procedure without a declared usage names in its body
  foreach name [info procs ${ns}::*] {
    set words [lsort -unique [regexp -all -inline -- {-[A-Za-z_][\w-]*} [info body $name]]]
    puts $out "body [string trimleft $name :] $words"
    # the words that may name the procedures it passes its options on to
    set names [lsort -unique [regexp -all -inline -- {[A-Za-z_][\w:]*} [info body $name]]]
    puts $out "calls [string trimleft $name :] $names"
  }
  foreach child [namespace children $ns] {
    list_commands $child $out
  }
}

set out [open $::env(OPENROAD_COMMANDS) w]
list_commands "" $out
foreach name [lsort [array names sta::cmd_args]] {
  puts $out "usage $name [string map {"\n" " "} $sta::cmd_args($name)]"
}
close $out
