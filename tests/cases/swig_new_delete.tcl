# The flow's form: wire decoders and encoders made by odb::new_* and freed by odb::delete_*, 2,000 times each.
# make check-flow-guards runs this in a session of its own and expects it to end cleanly.
for {set try 1} {$try <= 2000} {incr try} {
    set decoder [odb::new_dbWireDecoder]
    odb::delete_dbWireDecoder $decoder
    set encoder [odb::new_dbWireEncoder]
    odb::delete_dbWireEncoder $encoder
}
puts "swig_new_delete: 2000 decoders and encoders made and freed"
