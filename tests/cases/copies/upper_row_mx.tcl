# Upper row flipped about the x axis
set orientations {R0 R0 R0 R0 MX MX MX MX}
