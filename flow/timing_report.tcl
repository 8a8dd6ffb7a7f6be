# worst slack, total negative slack and failing endpoints of each path group
# at each corner, setup and hold, as one table; the groups are read from the
# headers of the endpoint report, since a group name may hold a space
proc timing_table {file} {
  set groups {link_clk pix_clk hclk asynchronous {path delay} {gated clock}}
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
      set group ""
      foreach line [split $text \n] {
        if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} {
          continue
        }
        if {$group eq "" || ![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
          continue
        }
        set key [list $group $corner $side]
        if {![info exists worst($key)] || $slack < $worst($key)} {
          set worst($key) $slack
        }
        if {$slack < 0} {
          set total($key) [expr {[info exists total($key)] ? $total($key) + $slack : $slack}]
          incr fails($key)
        }
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-13s %-6s %9s %10s %6s %9s %10s %6s" group corner setup tns fails hold tns fails]
  foreach group $groups {
    foreach corner $corners {
      set row [list $group $corner]
      foreach side {max min} {
        set key [list $group $corner $side]
        lappend row [expr {[info exists worst($key)] ? $worst($key) : "-"}] \
          [format %.3f [expr {[info exists total($key)] ? $total($key) : 0.0}]] \
          [expr {[info exists fails($key)] ? $fails($key) : 0}]
      }
      puts $out [format "%-13s %-6s %9s %10s %6s %9s %10s %6s" {*}$row]
    }
  }
  close $out
}
