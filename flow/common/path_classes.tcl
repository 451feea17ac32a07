# Worst setup path of each class at the slow corner, one line a class, and
# the class's worst path in full after the table. A class's filters are
# evaluated here, so they hold commands. A class whose pins match nothing
# prints "no path", which must be read as a fault of the class list.
proc path_classes {file classes} {
  set table [open $file a]
  puts $table "PATH CLASSES, slow corner"
  puts $table [format "%-48s %9s  %s" class "slack ps" endpoint]
  close $table
  foreach {title filters} $classes {
    set paths [eval find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 $filters]
    set table [open $file a]
    if {[llength $paths] == 0} {
      puts $table [format "%-48s %9s" $title "no path"]
    } else {
      set path [lindex $paths 0]
      puts $table [format "%-48s %9.1f  %s" $title [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    close $table
  }
  set table [open $file a]
  puts $table ""
  close $table

  foreach {title filters} $classes {
    set table [open $file a]
    puts $table "=== $title"
    close $table
    eval report_checks -path_delay max -corner slow -fields {{fanout cap slew}} -digits 1 $filters >> $file
  }
}
