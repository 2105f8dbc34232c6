# Bad input for the checks after global placement: scan_out[15] without its maximum output delay
/^set_output_delay .* -max .*scan_out\[15\]/d
