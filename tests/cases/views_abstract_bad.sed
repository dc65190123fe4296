# Qeshm-UBD abstract broken on purpose

# Drop the pin of one port
/^  PIN cw_tvalid$/,/^  END cw_tvalid$/d

# Replace the M7 strips by one rectangle over the first reserved track, which also leaves the block's own M7
# shapes uncovered
/^    LAYER M7 ;$/,/^    LAYER M8 ;$/{
  /RECT/d
}
/^    LAYER M7 ;$/a\
     RECT  0 0 0.1 10 ;
