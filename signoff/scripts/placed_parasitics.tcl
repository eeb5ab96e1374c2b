# Wire parasitics of a placed level, estimated for flat timing before routing

set_thread_count $::env(FLAT_THREADS)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLAT_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
