# Columns 345.0 um apart, which is no multiple of the bump pitch
set pitch_x 345.0
