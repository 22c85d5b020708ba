# Columns seven bump pitches apart, so every other column sees VDD and VSS swapped
set pitch_x 302.4
