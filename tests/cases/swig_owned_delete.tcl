# A wire decoder made in the class form, freed by odb::delete_dbWireDecoder and made again: the second decoder
# gets the first one's address, the command left by the first frees it, and the session aborts with a double
# free. make check-flow-guards runs this in a session of its own and expects it to die by SIGABRT.
for {set try 1} {$try <= 3} {incr try} {
    set decoder [odb::dbWireDecoder]
    puts "swig_owned_delete: decoder $try at $decoder"
    odb::delete_dbWireDecoder $decoder
}
puts "swig_owned_delete: three decoders made and freed"
