# Pin-move top read again with the new partitions' LEFs

# A database keeps the masters it was written with, and a LEF read on top of
# it cannot give them a new pin. So the top comes in as DEF and guides, and
# binds to the masters of the LEFs read here.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DB)
read_guides [file rootname $::env(FLOW_DB)].guide
write_db $::env(FLOW_OUT)
