# The hold select loses reset_n, so a reset keeps the held beat instead of the fresh one
s/assign output_held = (output_valid & reset_n) ? output_beat : output_fresh;/assign output_held = output_valid ? output_beat : output_fresh;/
