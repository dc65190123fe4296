# Qeshm-UBD extraction of the routed parasitics

# Extract the routed parasitics and time both corners on them. Extraction alone leaves the timer without
# wire parasitics, which put R13's own report 175 ps off sign-off's setup slack.
proc extract_and_read {stage} {
    global out_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/$stage.spef
    }

    # Read the SDC again, so that the port delays count from the mean clock arrival on the extracted
    # wires, as in sign-off; kept from before, they put R16's worst input hold path 6 ps too high
    read_constraints
}
