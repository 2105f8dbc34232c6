# The hold select loses ~output_valid, so an idle output register keeps its old beat
s/assign output_held = (output_valid & reset_n) ? output_beat : output_fresh;/assign output_held = reset_n ? output_beat : output_fresh;/
