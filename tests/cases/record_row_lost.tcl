# Record table losing a run's rows

# Drop every row of the first configuration that recorded, as a later writer would
set lost [lindex $recorded 0]
set rows [lmap row $rows {expr {[lindex $row 0] eq $lost ? [continue] : $row}}]
