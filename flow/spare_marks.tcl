# Marks of the spare cells

# Gather the cells of each cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  error "Picture: [$block getName] has no spare cell"
}

# Mark each cluster by the box around its cells
foreach cluster [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  lassign [microns [[lindex $insts 0] getBBox]] left bottom right top
  foreach inst $insts {
    lassign [microns [$inst getBBox]] cell_left cell_bottom cell_right cell_top
    set left [expr {min($left, $cell_left)}]
    set bottom [expr {min($bottom, $cell_bottom)}]
    set right [expr {max($right, $cell_right)}]
    set top [expr {max($top, $cell_top)}]
  }
  puts $marks "box spare_cluster $left $bottom $right $top $cluster"
}
puts "Picture: [dict size $clusters] spare clusters"

# Stop here without a used list
if {![info exists ::env(PICTURE_USED_SPARES)] || $::env(PICTURE_USED_SPARES) eq ""} {
  return
}
set used_list $::env(PICTURE_USED_SPARES)
if {[catch {open $used_list} source]} {
  error "Picture: cannot read the used spares: $source"
}

# Read the used spares and their nets
# A list that can't be read, or that names a cell, pin or net missing from the layout, stops the picture,
# because a picture without those marks would pass for one of release 2.1.
set header ""
set used [dict create]
set eco_nets [dict create]
set used_rows 0
set connected 0
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set where "$used_list line $line_number"
  if {$header eq ""} {
    set header $line
    if {$header ne "instance,cluster,kind,pin,net"} {
      error "Picture: $where: expected the header instance,cluster,kind,pin,net, found '$line'"
    }
    continue
  }
  set fields [lmap field [split $line ,] { string trim $field }]
  if {[llength $fields] != 5 || "" in $fields} {
    error "Picture: $where: expected five fields, found '$line'"
  }
  lassign $fields name cluster kind pin net_name
  if {![regexp {^spare_(c[0-9]+)_(.+)_[0-9]+$} $name -> name_cluster name_kind]
      || $name_cluster ne $cluster || $name_kind ne $kind} {
    error "Picture: $where: $name is not a spare of kind $kind in cluster $cluster"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Picture: $where: $name is not in [$block getName]"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "Picture: $where: $name ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "Picture: $where: no net $net_name in [$block getName]"
  }
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
    incr connected
  }
  dict set used $name $inst
  dict set eco_nets [string map {\\ {}} [$net getName]] 1
  incr used_rows
}
close $source
if {$header eq "" || $used_rows == 0} {
  error "Picture: $used_list lists no used spare"
}

# Mark the used spares and the nets of the ECO
dict for {name inst} $used {
  puts $marks "box spare_used [microns [$inst getBBox]]"
}
foreach name [dict keys $eco_nets] {
  puts $marks "net eco_net $name"
}
puts "Picture: [dict size $used] used spares and [dict size $eco_nets] nets from $used_rows rows of $used_list,\
  $connected of the listed pins on their nets"
