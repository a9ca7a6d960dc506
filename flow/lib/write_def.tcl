read_db $::env(DATABASE)
write_def $::env(DEF_FILE)

# Instance boxes for the picture, in database units: kind, x0, y0, x1, y1.
set file [open $::env(BOX_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type == "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  puts $file "[expr {$type == "BLOCK" ? "macro" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
