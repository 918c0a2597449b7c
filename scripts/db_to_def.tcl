read_db $::env(DB)
write_def $::env(DEF)

# Dont-touch is not carried in DEF, so it is listed apart for the checks.
if {[info exists ::env(DONT_TOUCH)]} {
  set block [ord::get_db_block]
  set list [open $::env(DONT_TOUCH) w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $list "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $list "net [$net getName]"
    }
  }
  close $list
}
