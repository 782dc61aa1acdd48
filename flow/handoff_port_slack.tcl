proc write_port_slacks { file } {
  set table [open $file w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    if { [get_property $object direction] ni {input output} } {
      continue
    }
    puts $table [list $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $table
}
