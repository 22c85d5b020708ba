# Flow settings with the pixel and result ports on the wrong edges
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set pin_sides {
  east  {pix_*}
  north {site_*}
  west  {res_*}
  south {ring_* dbg_* clk rst_n scan_* test_mode}
}
