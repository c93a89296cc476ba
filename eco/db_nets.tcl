# Database netlist dump

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# Write instances and their pins
set net_driver [dict create]
set inst_count 0
set pin_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_name [$inst getName]
  puts $out "instance\t$inst_name\t[$master getName]"
  incr inst_count
  foreach iterm [$inst getITerms] {
    set sig_type [$iterm getSigType]
    if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set direction [$iterm getIoType]
    puts $out "pin\t$inst_name\t$pin_name\t[$net getName]\t$direction"
    incr pin_count
    if {$direction eq "OUTPUT" || $direction eq "INOUT"} {
      dict lappend net_driver [$net getName] "$inst_name\t$pin_name\t[$master getName]"
    }
  }
}

# Write ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  puts $out "port\t[$bterm getName]\t[$net getName]\t$direction"
  if {$direction eq "INPUT" || $direction eq "INOUT"} {
    dict lappend net_driver [$net getName] "[$bterm getName]\tPORT\tPORT"
  }
}

# Write every signal net with its drivers
# Names stay as the database writes them: escaped identifiers keep a backslash
# before each bracket, and bits of port buses have none.
set net_count 0
foreach net [$block getNets] {
  set sig_type [$net getSigType]
  if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  set drivers {}
  if {[dict exists $net_driver $name]} {
    set drivers [dict get $net_driver $name]
  }
  if {[llength $drivers] == 0} {
    puts $out "net\t$name\t\t\t"
  }
  foreach driver $drivers {
    puts $out "net\t$name\t$driver"
  }
  incr net_count
}

# Write pin directions of every master
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $out "master\t[$master getName]\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
    }
  }
}
close $out

puts "db_nets: $inst_count instances, $pin_count pins, $net_count nets written to $::env(OUT)"
