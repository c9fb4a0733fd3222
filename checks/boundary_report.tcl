if {![info exists flat_corner]} {
  source [file join [file dirname [info script]] flat_session.tcl]
}
set side [dict get {slow max fast min} $flat_corner]

# PORT GROUPS
# Worst slack through each group of a partition's pins, over every copy.
set groups {
  acq_lane {bc_* hyp_* tbl_* lres_*}
  acq_capture {fft_* bc_* {cap_arm cap_claim cap_pass cap_release cap_rd_req cap_rd_bank cap_rd_bin}
    {cap_grant cap_grant_bank cap_rd_valid cap_writing cap_block_done cap_drop}}
}
set instances {acq_lane {u_lane0 u_lane1 u_lane2 u_lane3} acq_capture {u_capture}}

dict for {level patterns} $groups {
  foreach pattern $patterns {
    set pins {}
    foreach instance [dict get $instances $level] {
      foreach name $pattern {
        lappend pins {*}[get_pins -quiet $instance/$name]
      }
    }
    if {![llength $pins]} {
      puts "boundary $level {$pattern}: no pins"
      continue
    }
    set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "boundary $level {$pattern}: no path"
      continue
    }
    puts [format "boundary %s {%s} %s slack %.1f ps, %s -> %s" $level $pattern $flat_corner \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
