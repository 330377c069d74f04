source flow/settings.tcl

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
