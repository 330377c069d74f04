source flow/settings.tcl

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
