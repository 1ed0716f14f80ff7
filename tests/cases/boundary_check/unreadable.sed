s/^set_load [0-9.]* \(.*\)$/set_load $output_load \1/
