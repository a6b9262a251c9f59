# Via resistance for extraction
# The extractor takes via resistance from the technology, and the kit's LEF gives the cut layers none, so the
# flow's extracted nets came out faster than sign-off's. The cut layers get the values of the platform's RC
# set-up in ohms, and V9 that of V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
