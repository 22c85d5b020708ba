# Rows closer than the block's height
set pitch_y 216.0
