# Database reading shared by the checks of revision A and B databases; the caller sets ::check first

proc refuse {message} {
  puts "$::check: FAIL $message"
  exit 1
}

# the block of the database that the environment variable names
proc read_block {variable} {
  if {![info exists ::env($variable)]} {
    refuse "$variable names no database"
  }
  if {![file readable $::env($variable)]} {
    refuse "$::env($variable) ($variable) can't be read"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message]} {
    refuse "$::env($variable) can't be read: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    refuse "$::env($variable) holds no design"
  }
  return [$chip getBlock]
}

# Fill, decap and tap cells have no signal pin.
proc has_signal {master} {
  set name [$master getName]
  if {![info exists ::signal_masters($name)]} {
    set ::signal_masters($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set ::signal_masters($name) 1
        break
      }
    }
  }
  return $::signal_masters($name)
}
