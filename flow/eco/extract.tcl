# extracted parasitics, maximum RC for the slow corner and minimum RC for the fast one, written as
# PREFIX_slow.spef and PREFIX_fast.spef in the results and read back for timing
proc extract {prefix} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  define_process_corner -ext_model_index 0 rules
  foreach {corner extreme} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $::env(FLOW_BUILD)/results/${prefix}_$corner.spef
    read_spef -corner $corner $::env(FLOW_BUILD)/results/${prefix}_$corner.spef
  }
}
