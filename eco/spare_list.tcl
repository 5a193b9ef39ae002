source flow/setup.tcl
set ::clock_tree_built 1
load_stage 6_final

# SPARE LIST
# Every spare cell of the routed database with its cluster, cell, place and the tie net on each input,
# for the metal-only fixes that take them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/views
set file [open $build/views/dmr_top_spares.txt w]
puts $file "# spare cells of the routed database: name, cluster, cell, lower-left x and y (um), orientation, connected pins and their nets"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend inputs [[$iterm getMTerm] getName]=[$net getName]
  }
  puts $file [format "%-18s %-9s %-18s %9.2f %9.2f %-3s %s" $name [join [lrange [split $name _] 0 1] _] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [join $inputs " "]]
  incr count
}
close $file
puts "spare list: $count cells"
