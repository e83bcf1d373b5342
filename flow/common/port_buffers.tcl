# PORT BUFFERS KEPT
# Where the level asks for it (KEEP_PORT_BUFFERS = 1), the buffers that buffer_ports put on the signal ports are
# dont_touch from global placement on, so that timing repair cannot fold one into logic. In run F-1 repair after
# placement rebuilt the logic behind s_axi_wdata[23] and took its input buffer into it (remap85973), and the
# sign-off's electrical check failed on a port that meets logic with no buffer between.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept: $kept"
}
